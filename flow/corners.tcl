# ============================================================================
# corners.tcl  slow and fast corners for the stages after placement
# ============================================================================

# The shared settings read the slow views with no corner named, which a
# session of two corners refuses, so each of those reads is sent to the slow
# corner here
define_corners SS FF
rename read_liberty read_liberty_named
proc read_liberty {args} {
  read_liberty_named -corner SS {*}$args
}
source $::env(FLOW_ROOT)/flow/config.tcl
rename read_liberty {}
rename read_liberty_named read_liberty

foreach vt {LVT SLVT} {
  foreach family $cell_families {
    read_liberty -corner FF [glob $lib_dir/asap7sc7p5t_${family}_${vt}_FF_*.lib]
  }
}

# The macros have a typical view only, which stands for both corners
foreach master $macro_masters {
  read_liberty -corner FF $lib_dir/$master.lib
}

# RVT twins serve only the hold swaps on the routed database, so repair
# never picks them. Their masters join a stage's database on request. The
# kit holds two fast SIMPLE views, and the older one is sign-off's.
foreach corner {SS FF} {
  foreach family $cell_families {
    read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${family}_RVT_${corner}_*.lib]] 0]
  }
}
lappend dont_use_patterns *_ASAP7_75t_R

proc add_rvt_masters {} {
  if {[[ord::get_db] findMaster BUFx2_ASAP7_75t_R] eq "NULL"} {
    read_lef -library $::platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
  }
}

# Fill of each threshold flavour that the database holds
proc filler_cells {} {
  set cells {}
  foreach vt {L SL R} {
    foreach name [list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt] {
      if {[[ord::get_db] findMaster $name] ne "NULL"} {
        lappend cells $name
      }
    }
  }
  return $cells
}

# ----------------------------------------------------------------------------
# Fingerprints
# ----------------------------------------------------------------------------

# One log line with checksums of the session's cells (name, master,
# location, orientation) and of its worst slacks, so that the logs of two
# builds show the first step at which they part. Each line takes about 25 s
# on this design; the nets' connections are left out, since a line that
# walked them too took 30 s.
proc fingerprint {label} {
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    lappend cells [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
  }
  set slacks {}
  foreach corner {SS FF} {
    lappend slacks [format %.6f [worst_slack -max -corner $corner]] [format %.6f [worst_slack -min -corner $corner]]
  }
  puts [format "fingerprint %-14s cells %08x slacks %08x (%d cells; %s)" $label \
    [zlib crc32 $cells] [zlib crc32 $slacks] [llength [$block getInsts]] $slacks]
}

# ----------------------------------------------------------------------------
# Scan enable in the flow
# ----------------------------------------------------------------------------

# The flow reads the functional SDC with scan_en left free, which would time
# the enable's tree to all scan flops in one core cycle. Sign-off times the
# enable in mode shift only, with 6,000 ps left after its 4,000 ps input
# delay in the 10 ns period. Five core cycles less the functional input
# delay give 5,111 ps at 900 MHz and 4,907 ps at 937.5 MHz, within that,
# where six cycles would give 6,222 ps at 900 MHz. Hold is checked at the
# launching edge, as at sign-off.
proc relax_scan_enable {} {
  set_multicycle_path -setup 5 -from [get_ports scan_en]
  set_multicycle_path -hold  4 -from [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# The functional SDC holds scan_en at 0, which would leave the chains' hold
# to the shift mode. The enable is freed here so that the same repair covers
# them, on the same tree and corners, and its own hold too, which sign-off
# checks in mode shift against the launching edge (relax_scan_enable). The
# kit's delay cells (HB*xp67), barred elsewhere, are allowed, since a port
# register can need over 60 ps; a later stage can name fewer of them. One
# call of the repair adds one cell to a path, so it is repeated while it
# gains.
proc repair_hold {margin {delay_names {HB1xp67 HB2xp67 HB3xp67 HB4xp67}}} {
  set delay_cells {}
  foreach name $delay_names {
    set cells [get_lib_cells -quiet */${name}_ASAP7_75t_L]
    if {![llength $cells]} {
      error "no delay cell $name"
    }
    lappend delay_cells {*}$cells
  }
  unset_dont_use $delay_cells
  unset_case_analysis [get_ports scan_en]

  for {set round 0} {$round < 8} {incr round} {
    set before [worst_slack -min]
    if {$before >= 0} break
    repair_timing -hold -hold_margin $margin -max_utilization 70 -max_buffer_percent 30
    set after [worst_slack -min]
    puts [format "hold repair round %d: %.1f ps to %.1f ps" $round $before $after]
    if {$after < $before + 1.0} break
  }

  set_case_analysis 0 [get_ports scan_en]
  set_dont_use $delay_cells
}

# ----------------------------------------------------------------------------
# Detailed route and fill
# ----------------------------------------------------------------------------

# Detailed route, fill and the checkpoint of a routing stage, with the marker
# and antenna reports named after it. The database is written before the
# stage fails on markers, so that they can be read in it. A run still far
# from clean after 40 passes will not converge. Each threshold flavour has
# its own implant, so SLVT rows need SLVT fill. ASAP7's technology LEF
# carries no antenna rules and the kit has no diode, so the antenna report is
# expected to be empty.
proc route_and_fill {report stage} {
  set drc_report $::build/reports/${report}_drc.rpt
  detailed_route -output_drc $drc_report -droute_end_iter 40 -verbose 1

  set markers 0
  if {[file exists $drc_report]} {
    set file [open $drc_report]
    set markers [regexp -all -line {^\s*violation type} [read $file]]
    close $file
  }
  puts "detailed route markers: $markers"

  filler_placement [filler_cells]
  check_placement -verbose
  global_connect
  check_supply_pins

  save_stage $stage

  check_antennas -report_file $::build/reports/${report}_antennas.txt

  if {$markers} {
    error "detailed route leaves $markers markers; see $drc_report"
  }
}
