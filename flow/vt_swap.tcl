# ============================================================================
# vt_swap.tcl  threshold swaps on failing paths of a routed database
# ============================================================================

# An LVT cell and its SLVT or RVT twin differ only in the implant, so a swap
# moves no pin and needs no new wire. Clock gates, delay cells and the
# tree's cells are left alone.

# Slack figures from the paths themselves, one path for each path group.
# After a batch of swaps the delays are computed afresh
# (sta::delays_invalid): the incremental update read hold at FF 5 ps worse
# after a batch was taken back than before it was made (run 25's global
# route database), and -869 ps of setup where a fresh session read
# +12.3 ps (run 24).
proc path_slack {delay corner} {
  set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1]
  if {![llength $paths]} {
    error "no $delay path at $corner"
  }
  tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]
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

# Every cell that drives a net of the timer's clock network: the tree's
# buffers, the delay buffers ahead of leaf nets and SRAM branches, and the
# clock gates, whichever signal type their nets carry in the database
proc clock_drivers {} {
  if {![info exists ::clock_drivers]} {
    set ::clock_drivers [dict create]
    foreach net [sta::find_all_clk_nets] {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set ::clock_drivers [$iterm getInst] 1
        }
      }
    }
    puts "[dict size $::clock_drivers] cells drive the clock network"
  }
  return $::clock_drivers
}

proc vt_twin {inst from to} {
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_$from $master] || [regexp {^(ICG|HB)} $master]} {
    return NULL
  }
  # The kit's two fast RVT views of the simple cells share one library
  # name, and in the one read the XOR, XNOR and half adder arcs differ from
  # the slow view's (STA-1111), so those cells keep their threshold
  if {$to eq "R" && [regexp {^(XOR|XNOR|HA)} $master]} {
    return NULL
  }
  if {[dict exists [clock_drivers] $inst]} {
    return NULL
  }
  [ord::get_db] findMaster [regsub "_ASAP7_75t_$from\$" $master "_ASAP7_75t_$to"]
}

# Worst slack at the cell's pins, so that a flop's own capture counts
proc slack_at {instance property {direction any}} {
  set slack 1e9
  foreach pin [get_pins -of_objects $instance] {
    if {$direction ne "any" && [get_property $pin direction] ne $direction} continue
    set pin_slack [get_property $pin $property]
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
    sta::delays_invalid
    report_slack "setup $round"
    puts "  [llength $paths] failing endpoints, $count cells swapped to SLVT"
    if {!$count} break
  }

  set swapped [restore_for_hold $swapped FF]
  puts "[dict size $swapped] cells swapped to SLVT"
  return $swapped
}

# A swapped cell on a path that misses hold at the given corner goes back to
# its former master. Takes and returns the swapped cells with those masters.
proc restore_for_hold {swapped corner} {
  set paths [find_timing_paths -path_delay min -corner $corner -group_path_count 5000 \
    -endpoint_path_count 1 -slack_max 0.0]
  set restored 0
  foreach inst [dict keys [path_cells $paths]] {
    if {[dict exists $swapped $inst]} {
      $inst swapMaster [dict get $swapped $inst]
      dict unset swapped $inst
      incr restored
    }
  }
  sta::delays_invalid
  puts "$restored cells restored for hold at $corner"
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
    # Each search frees the paths of the one before, so the worst slack is
    # read first
    set before [path_slack min FF]
    set paths [find_timing_paths -path_delay min -corner FF -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max 0.0]
    if {![llength $paths]} break
    # Candidates are chosen on the timing at the round's start, since each
    # swap would otherwise update the timer before the next query
    set round_swaps {}
    dict for {inst instance} [path_cells $paths 0] {
      if {[dict exists $slowed $inst]} continue
      set twin [vt_twin $inst L R]
      if {$twin eq "NULL" || [slack_at $instance slack_max] < $setup_margin} continue
      # An RVT flop needs more hold at its own inputs
      if {[[$inst getMaster] isSequential] && [slack_at $instance slack_min input] < 10.0} continue
      dict set round_swaps $inst [list [$inst getMaster] $twin]
    }
    dict for {inst masters} $round_swaps {
      $inst swapMaster [lindex $masters 1]
      dict set round_swaps $inst [lindex $masters 0]
    }
    sta::delays_invalid
    report_slack "hold $round"
    puts "  [llength $paths] failing endpoints, [dict size $round_swaps] cells swapped to RVT"

    # A round that leaves the worst hold slack worse is taken back
    if {[path_slack min FF] < $before} {
      dict for {inst master} $round_swaps {
        $inst swapMaster $master
      }
      sta::delays_invalid
      puts "  round taken back, hold at FF [format %.1f [path_slack min FF]] ps"
      break
    }
    set slowed [dict merge $slowed $round_swaps]
    if {![dict size $round_swaps]} break
  }

  set paths [find_timing_paths -path_delay max -corner SS -group_path_count 5000 \
    -endpoint_path_count 1 -slack_max 0.0]
  set failing_cells [dict keys [path_cells $paths]]
  if {[llength $paths]} {
    report_checks -path_delay max -corner SS -format full_clock_expanded -fields {slew cap} -digits 1
  }
  set restored 0
  foreach inst $failing_cells {
    if {[dict exists $slowed $inst]} {
      $inst swapMaster [dict get $slowed $inst]
      dict unset slowed $inst
      incr restored
    }
  }
  sta::delays_invalid
  puts "[dict size $slowed] cells swapped to RVT, $restored restored for setup"
  return $slowed
}
