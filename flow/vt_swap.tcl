# ============================================================================
# vt_swap.tcl  threshold swaps on failing paths of a routed database
# ============================================================================

# An LVT cell and its SLVT or RVT twin differ only in the implant, so a swap
# moves no pin and needs no new wire. Clock gates, delay cells and the
# tree's cells are left alone.

# Slack figures from the paths themselves. After RVT swaps in a session the
# timer's worst_slack read -869 ps at SS while no path was found failing,
# and a fresh session read the same netlist at +12.3 ps (run 24).
proc path_slack {delay corner} {
  set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1]
  if {![llength $paths]} {
    error "no $delay path at $corner"
  }
  return [get_property [lindex $paths 0] slack]
}

proc path_tns {corner} {
  set total 0.0
  foreach path [find_timing_paths -path_delay max -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0.0] {
    set total [expr {$total + [get_property $path slack]}]
  }
  return $total
}

proc report_slack {label} {
  puts [format "%-10s setup %.1f ps (TNS %.1f ps) at SS, hold %.1f ps at FF" $label \
    [path_slack max SS] [path_tns SS] [path_slack min FF]]
}

# Instances on the given paths, launching flops included, each as the
# database's instance with the timer's. The capturing flop can be left out.
proc path_cells {paths {with_capture 1}} {
  set cells {}
  foreach path $paths {
    set points [get_property $path points]
    if {!$with_capture} {
      set points [lrange $points 0 end-1]
    }
    foreach point $points {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} continue
      set instance [$pin instance]
      dict set cells [sta::sta_to_db_inst $instance] $instance
    }
  }
  return $cells
}

proc vt_twin {inst from to} {
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_$from $master] || [regexp {^(ICG|HB)} $master]} {
    return NULL
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return NULL
    }
  }
  [ord::get_db] findMaster [regsub "_ASAP7_75t_$from\$" $master "_ASAP7_75t_$to"]
}

# Worst setup slack at the cell's pins, so that a flop's own capture counts
proc setup_slack_at {instance} {
  set slack 1e9
  foreach pin [get_pins -of_objects $instance] {
    set pin_slack [get_property $pin slack_max]
    if {$pin_slack ne "INF" && $pin_slack ne ""} {
      set slack [expr {min($slack, $pin_slack)}]
    }
  }
  return $slack
}

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

# The LVT cells on the worst path of every failing endpoint at SS take their
# SLVT twins, round by round, until setup is met or nothing is left. A
# swapped cell on a path that then misses hold at FF goes back. Returns the
# swapped cells with their former masters.
proc swap_for_setup {} {
  set swapped {}
  for {set round 0} {$round < 20} {incr round} {
    set paths [find_timing_paths -path_delay max -corner SS -group_path_count 5000 \
      -endpoint_path_count 1 -slack_max 0.0]
    if {![llength $paths]} break
    set count 0
    foreach inst [dict keys [path_cells $paths]] {
      set twin [vt_twin $inst L SL]
      if {$twin eq "NULL"} continue
      dict set swapped $inst [$inst getMaster]
      $inst swapMaster $twin
      incr count
    }
    report_slack "setup $round"
    puts "  [llength $paths] failing endpoints, $count cells swapped to SLVT"
    if {!$count} break
  }

  set paths [find_timing_paths -path_delay min -corner FF -group_path_count 5000 \
    -endpoint_path_count 1 -slack_max 0.0]
  set restored 0
  foreach inst [dict keys [path_cells $paths]] {
    if {[dict exists $swapped $inst]} {
      $inst swapMaster [dict get $swapped $inst]
      dict unset swapped $inst
      incr restored
    }
  }
  puts "[dict size $swapped] cells swapped to SLVT, $restored restored for hold"
  return $swapped
}

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# The LVT cells of each path that misses hold at FF, from the launching
# flop to the last gate ahead of the capturing one, take their RVT twins,
# which are slower at every corner, while the setup slack at SS through the
# cell exceeds the margin. An RVT cell on a path that then misses setup
# goes back. Returns the swapped cells with their former masters.
proc swap_for_hold {setup_margin} {
  set slowed {}
  for {set round 0} {$round < 4} {incr round} {
    set paths [find_timing_paths -path_delay min -corner FF -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max 0.0]
    if {![llength $paths]} break
    set count 0
    dict for {inst instance} [path_cells $paths 0] {
      if {[dict exists $slowed $inst]} continue
      set twin [vt_twin $inst L R]
      if {$twin eq "NULL" || [setup_slack_at $instance] < $setup_margin} continue
      dict set slowed $inst [$inst getMaster]
      $inst swapMaster $twin
      incr count
    }
    report_slack "hold $round"
    puts "  [llength $paths] failing endpoints, $count cells swapped to RVT"
    if {!$count} break
  }

  set paths [find_timing_paths -path_delay max -corner SS -group_path_count 5000 \
    -endpoint_path_count 1 -slack_max 0.0]
  if {[llength $paths]} {
    report_checks -path_delay max -corner SS -format full_clock_expanded -fields {slew cap} -digits 1
  }
  set restored 0
  foreach inst [dict keys [path_cells $paths]] {
    if {[dict exists $slowed $inst]} {
      $inst swapMaster [dict get $slowed $inst]
      dict unset slowed $inst
      incr restored
    }
  }
  puts "[dict size $slowed] cells swapped to RVT, $restored restored for setup"
  return $slowed
}
