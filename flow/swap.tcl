# ============================================================================
# swap.tcl  threshold swaps for setup and hold on the routed database
# ============================================================================

source $::env(FLOW_ROOT)/flow/corners.tcl

load_stage routed
add_rvt_masters
set ::clock_tree_built 1
read_constraints
relax_scan_enable
check_constraints

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/swap_start.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build/swap_start.spef
}

proc report_slack {label} {
  puts [format "%-8s setup %.1f ps (TNS %.1f ps) at SS, hold %.1f ps at FF" $label \
    [worst_slack -max -corner SS] [total_negative_slack -max -corner SS] [worst_slack -min -corner FF]]
}
report_slack routed

# ----------------------------------------------------------------------------
# Swaps on the failing paths
# ----------------------------------------------------------------------------

# An LVT cell and its SLVT twin differ only in the implant, so a swap moves
# no pin and needs no new wire. The LVT cells on the worst path of every
# failing endpoint at SS are swapped, round by round, until setup is met or
# nothing is left to swap. Clock gates, delay cells and the tree's cells are
# left alone.
proc path_cells {paths} {
  set cells {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_full_name [get_property $point pin]]
      set slash [string last / $pin]
      if {$slash > 0} {
        dict set cells [string range $pin 0 [expr {$slash - 1}]] 1
      }
    }
  }
  dict keys $cells
}

proc swappable {inst} {
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $master] || [regexp {^(ICG|HB)} $master]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return ""
    }
  }
  set twin [$::db findMaster [string map {_ASAP7_75t_L _ASAP7_75t_SL} $master]]
  if {$twin eq "NULL"} {
    return ""
  }
  return [$twin getName]
}

set swapped {}
for {set round 0} {$round < 20} {incr round} {
  set paths [find_timing_paths -path_delay max -corner SS -group_path_count 5000 \
    -endpoint_path_count 1 -slack_max 0.0]
  if {![llength $paths]} break
  set count 0
  foreach name [path_cells $paths] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [set twin [swappable $inst]] eq ""} continue
    dict set swapped $name [[$inst getMaster] getName]
    replace_cell $name $twin
    incr count
  }
  report_slack "round $round"
  puts "  [llength $paths] failing endpoints, $count cells swapped"
  if {!$count} break
}

# A swapped cell on a path that now misses hold at FF goes back to LVT
set hold_paths [find_timing_paths -path_delay min -corner FF -group_path_count 5000 \
  -endpoint_path_count 1 -slack_max 0.0]
set restored 0
foreach name [path_cells $hold_paths] {
  if {[dict exists $swapped $name]} {
    replace_cell $name [dict get $swapped $name]
    dict unset swapped $name
    incr restored
  }
}
puts "[dict size $swapped] cells swapped to SLVT, $restored restored for hold"
report_slack swapped

# ----------------------------------------------------------------------------
# Swaps for hold
# ----------------------------------------------------------------------------

# A hold miss that the routed database keeps is mended without new wire as
# well: the LVT cells of its path at FF, the launching flop included, take
# their RVT twins, which are slower at every corner. In run 24 six fabric
# write data port registers missed by up to 5.4 ps, launched 64 ps ahead of
# their gated capture. A cell is swapped only while the setup slack at SS
# through it exceeds the margin, since the twin is slower at SS too (about
# a quarter over the LVT cell's delay).
set hold_setup_margin 30.0

proc slower_twin {inst} {
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $master] || [regexp {^(ICG|HB)} $master]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return ""
    }
  }
  set twin [$::db findMaster [string map {_ASAP7_75t_L _ASAP7_75t_R} $master]]
  if {$twin eq "NULL"} {
    return ""
  }
  return [$twin getName]
}

proc setup_slack_through {name} {
  set slack 1e9
  foreach pin [get_pins -quiet $name/*] {
    if {[get_property $pin direction] eq "output"} {
      set slack [expr {min($slack, [get_property $pin slack_max])}]
    }
  }
  return $slack
}

set slowed {}
for {set round 0} {$round < 4} {incr round} {
  set paths [find_timing_paths -path_delay min -corner FF -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max 0.0]
  if {![llength $paths]} break
  set count 0
  foreach name [path_cells $paths] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [dict exists $slowed $name] || [set twin [slower_twin $inst]] eq ""} continue
    if {[setup_slack_through $name] < $hold_setup_margin} continue
    dict set slowed $name [[$inst getMaster] getName]
    replace_cell $name $twin
    incr count
  }
  report_slack "hold $round"
  puts "  [llength $paths] failing endpoints, $count cells swapped to RVT"
  if {!$count} break
}

# An RVT cell on a path that now misses setup at SS goes back to LVT
set setup_paths [find_timing_paths -path_delay max -corner SS -group_path_count 5000 \
  -endpoint_path_count 1 -slack_max 0.0]
set restored 0
foreach name [path_cells $setup_paths] {
  if {[dict exists $slowed $name]} {
    replace_cell $name [dict get $slowed $name]
    dict unset slowed $name
    incr restored
  }
}
puts "[dict size $slowed] cells swapped to RVT, $restored restored for setup"
report_slack final

# ----------------------------------------------------------------------------
# Swap list
# ----------------------------------------------------------------------------

# The extraction drops the router's patches from the wires in this session,
# so the database is not written here. The final stage applies the list to
# the routed database as read from disk.
set file [open $build/swaps.tcl w]
puts $file "# Threshold swaps chosen by flow/swap.tcl on [file tail $build]/routed.odb; generated"
dict for {name master} [dict merge $swapped $slowed] {
  set inst [$block findInst $name]
  puts $file [list $name [[$inst getMaster] getName]]
}
close $file
puts "swap list $build/swaps.tcl"
