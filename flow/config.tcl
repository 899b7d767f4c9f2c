# ============================================================================
# config.tcl  libraries, layers and shared steps of every stage
# ============================================================================

set platform  $::env(FLOW_HOME)/platforms/asap7
set build     $::env(FLOW_BUILD)
set lib_dir   $::env(FLOW_LIB_DIR)
set top       $::env(FLOW_TOP)
set sdc_file  $::env(FLOW_SDC)

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries, slow corner
# ----------------------------------------------------------------------------

set cell_families {AO INVBUF OA SEQ SIMPLE}
set macro_masters {fakeram_256x128 fakeram7_64x256}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}

source $platform/liberty_suppressions.tcl

# Standard cells first, so that the session's units are ps and fF
foreach vt {LVT SLVT} {
  foreach family $cell_families {
    read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_*.lib]
  }
}
foreach master $macro_masters {
  read_liberty $lib_dir/$master.lib
}

# ----------------------------------------------------------------------------
# Cells kept out of repair
# ----------------------------------------------------------------------------

set dont_use_patterns {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF* ICG* DHL* DLL*}
set slvt_cells *_ASAP7_75t_SL

proc apply_dont_use {} {
  foreach pattern $::dont_use_patterns {
    set_dont_use [get_lib_cells -quiet */$pattern]
  }
}

# ----------------------------------------------------------------------------
# Layers and wire models
# ----------------------------------------------------------------------------

set signal_layers M2-M7
set clock_layers  M4-M7

proc apply_layers {} {
  source $::platform/setRC.tcl
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_global_routing_layer_adjustment $::signal_layers 0.25

  # Power only on M8 and M9, at the resistance of the extraction rules
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1
}

# ----------------------------------------------------------------------------
# Checkpoints
# ----------------------------------------------------------------------------

proc load_stage {name} {
  read_db $::build/$name.odb
  apply_dont_use
  apply_layers
}

proc save_stage {name} {
  write_db $::build/$name.odb
  puts "checkpoint $::build/$name.odb"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The SDC is read with queries that fail on an empty match, so that a
# constraint naming nothing stops the stage instead of warning.
set strict_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc read_constraints {} {
  foreach command $::strict_queries {
    rename ::$command ::loose_$command
    proc ::$command {args} [string map [list @COMMAND@ $command] {
      set found [uplevel 1 [list ::loose_@COMMAND@ {*}$args]]
      if {![llength $found] && "-quiet" ni $args} {
        error "@COMMAND@ $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {source $::sdc_file} message]
  foreach command $::strict_queries {
    rename ::$command {}
    rename ::loose_$command ::$command
  }
  if {$failed} {
    error "constraints $::sdc_file: $message"
  }
}

proc check_constraints {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  set report [string trim [sta::redirect_string_end]]
  if {$report ne ""} {
    puts $report
    error "check_setup reports unconstrained or unclocked logic"
  }
  puts "check_setup clean"
}

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

proc check_supply_pins {} {
  set open_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        lappend open_pins [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $open_pins]} {
    error "[llength $open_pins] supply pins are not connected, first [lrange $open_pins 0 9]"
  }
  puts "supply pins connected"
}

# ----------------------------------------------------------------------------
# Macro legality
# ----------------------------------------------------------------------------

# Every macro fixed inside the core, on sites and rows, and clear of the others
proc check_macros {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site [expr {round(0.054 * $dbu)}]
  set row  [expr {round(0.270 * $dbu)}]
  set problems {}
  set placed {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend problems "$name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site || ([$box yMin] - [$core yMin]) % $row} {
      lappend problems "$name is off the placement grid"
    }
    foreach {other other_box} $placed {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend problems "$name overlaps $other"
      }
    }
    lappend placed $name $box
  }
  if {[llength $problems]} {
    error "illegal macro placement: [join $problems {; }]"
  }
  puts "[expr {[llength $placed] / 2}] macros legal"
}

# ----------------------------------------------------------------------------
# Repair and legal placement
# ----------------------------------------------------------------------------

# Setup repair at the slow corner in LVT, then with SLVT for what LVT leaves
# failing. The repair updates the parasitics of the nets that it changed,
# from the estimate that the stage made before it. No estimate is made
# between the passes: an estimate outside a repair leaves the estimator
# watching the database, and when the LVT pass had met setup, the detailed
# placement and supply connection of the route stage's next incremental
# route marked nets invalid that the estimate from the global routes then
# left marked, so that the following repair refused to start (EST-0104,
# inconsistent parasitics state; tests/cases/est0104.tcl).
proc repair_setup_lvt_first {} {
  set slvt [get_lib_cells */$::slvt_cells]
  set_dont_use $slvt
  repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization 70
  if {[worst_slack -max -corner SS] < 0} {
    unset_dont_use $slvt
    apply_dont_use
    repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization 70
    set_dont_use $slvt
  }
}

# Box of each macro with its halo, {x1 y1 x2 y2} in database units
proc macro_keepouts {} {
  set keepouts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    lappend keepouts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
  return $keepouts
}

# A cell that repair or the tree left over a macro goes just past the nearest
# side of the macro's halo, since the legalizer's window (27 um) does not
# reach out from the middle of a bank (one repeater stopped legalization in
# the second full pass, and one wire buffer in run 21). Only the cell's
# origin is tested.
proc cells_off_macros {} {
  set block [ord::get_db_block]
  set keepouts [macro_keepouts]
  set step [expr {[$block getDbUnitsPerMicron]}]
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
    lassign [$inst getLocation] x y
    foreach box $keepouts {
      lassign $box x1 y1 x2 y2
      if {$x < $x1 || $x > $x2 || $y < $y1 || $y > $y2} continue
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      set moves [list \
        [list [expr {$x - $x1}] [expr {$x1 - $width - $step}] $y] \
        [list [expr {$x2 - $x}] [expr {$x2 + $step}] $y] \
        [list [expr {$y - $y1}] $x [expr {$y1 - $height - $step}]] \
        [list [expr {$y2 - $y}] $x [expr {$y2 + $step}]]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance new_x new_y
      $inst setLocation $new_x $new_y
      incr moved
      break
    }
  }
  puts "$moved cells moved off the macros"
}

# Legal placement after repair, with every check that a stage must pass.
# With mirror 0 the cells keep the orientation of their rows, for a later
# session to mirror (see the clock tree stage).
proc legalize_and_check {{mirror 1}} {
  cells_off_macros
  if {[catch {detailed_placement} message]} {
    write_db $::build/legalize_failed.odb
    error "legalization failed, database in $::build/legalize_failed.odb: $message"
  }
  if {$mirror} {
    optimize_mirroring
  }
  check_placement -verbose
  check_macros
  global_connect
  check_supply_pins
  estimate_parasitics -placement
  check_constraints
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

proc report_stage {name} {
  set file $::build/reports/$name.txt
  sta::redirect_file_begin $file
  report_design_area
  report_worst_slack -max
  report_tns
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout}
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  sta::redirect_file_end
  puts "report $file"
}
