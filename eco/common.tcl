# ============================================================================
# common.tcl  reports shared by the ECO rounds
# ============================================================================

# A round starts from the database of the stage before it, under the ECO's
# constraints. Parasitics are read from the given file, never extracted
# here: an extraction in a session that then writes the database drops the
# router's patches from its wires.
proc open_round {stage spef} {
  load_stage $stage
  add_rvt_masters
  set ::clock_tree_built 1
  read_constraints
  relax_scan_enable
  check_constraints
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
  report_slack $stage
  puts [format "SLVT share at the start %.1f%%" [slvt_share]]
}

# Share of standard cells in SLVT, fill and taps aside
proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match FILL* [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  expr {100.0 * $slvt / $cells}
}

# ----------------------------------------------------------------------------
# Failing endpoints by group
# ----------------------------------------------------------------------------

# A group is the first part of an endpoint's name: a unit, a port bus or a
# register of the top level
proc group_of {name} {
  regsub {/[^/]*$} $name {} name
  regsub {\$.*$} $name {} name
  regsub {\[.*$} [lindex [split $name .] 0] {} group
  return $group
}

proc write_paths_report {report} {
  set failing [find_timing_paths -path_delay max -corner SS -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0.0]
  set counts [dict create]
  set worst [dict create]
  foreach path $failing {
    set endpoint [get_full_name [get_property $path endpoint]]
    set group [group_of $endpoint]
    set slack [get_property $path slack]
    dict incr counts $group
    if {![dict exists $worst $group] || $slack < [lindex [dict get $worst $group] 0]} {
      dict set worst $group [list $slack [get_full_name [get_property $path startpoint]] $endpoint]
    }
  }

  set file [open $report w]
  puts $file [format "%d failing endpoints at SS, worst %.1f ps, total %.1f ps" [llength $failing] \
    [path_slack max SS] [path_tns SS]]
  puts $file ""
  puts $file [format "%-22s %6s %9s  %s" group count worst "worst path"]
  foreach entry [lsort -real -index 1 [lmap {group value} $worst {list $group [lindex $value 0]}]] {
    set group [lindex $entry 0]
    lassign [dict get $worst $group] slack startpoint endpoint
    puts $file [format "%-22s %6d %9.1f  %s to %s" $group [dict get $counts $group] $slack $startpoint $endpoint]
  }
  puts $file ""
  close $file
  sta::redirect_file_append_begin $report
  report_checks -path_delay max -corner SS -group_path_count 3 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout}
  sta::redirect_file_end
  puts [exec head -40 $report]
}

# ----------------------------------------------------------------------------
# Touched instances
# ----------------------------------------------------------------------------

# Counts by kind against a snapshot, written to the report; returns the
# changed instances. A swap keeps the cell's size and changes its threshold
# flavour. A new flop stops the round.
proc report_touched {cells_before report} {
  set block [ord::get_db_block]
  set touched [dict create added 0 added_delay 0 removed 0 resized 0 swapped 0 moved 0]
  set changed {}
  set new_flops {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set now [list $master [$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells_before $name]} {
      dict incr touched [expr {[string match HB* $master] ? "added_delay" : "added"}]
      if {[[$inst getMaster] isSequential]} {
        lappend new_flops $name
      }
    } else {
      set was [dict get $cells_before $name]
      if {$was eq $now} continue
      set old_master [lindex $was 0]
      if {$old_master ne $master} {
        set same_size [expr {[regsub {_ASAP7_75t_(SL|L|R)$} $old_master {}] eq
                             [regsub {_ASAP7_75t_(SL|L|R)$} $master {}]}]
        dict incr touched [expr {$same_size ? "swapped" : "resized"}]
      }
      if {[lrange $was 1 2] ne [lrange $now 1 2]} {
        dict incr touched moved
      }
    }
    lappend changed $inst
  }
  foreach name [dict keys $cells_before] {
    if {[$block findInst $name] eq "NULL"} {
      dict incr touched removed
    }
  }
  if {[llength $new_flops]} {
    error "the round added [llength $new_flops] flops, first [lrange $new_flops 0 4]"
  }

  set base_cells 0
  foreach {name was} $cells_before {
    if {[[[ord::get_db] findMaster [lindex $was 0]] getType] eq "CORE"} {
      incr base_cells
    }
  }
  set file [open $report w]
  dict for {kind count} $touched {
    puts $file [format "%-12s %6d" $kind $count]
  }
  set total [tcl::mathop::+ {*}[dict values $touched]]
  puts $file [format "%-12s %6d  %.2f%% of %d cells before the round" total $total \
    [expr {100.0 * $total / $base_cells}] $base_cells]
  close $file
  puts [exec cat $report]
  return $changed
}

# ----------------------------------------------------------------------------
# Figures of a round
# ----------------------------------------------------------------------------

proc write_round_metrics {round} {
  set failing [find_timing_paths -path_delay max -corner SS -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0.0]
  set metrics [open $::build/reports/${round}.txt w]
  puts $metrics [format "period_ps      1066.7"]
  puts $metrics [format "setup_ps_SS    %.1f" [path_slack max SS]]
  puts $metrics [format "tns_ps_SS      %.1f" [path_tns SS]]
  puts $metrics [format "failing        %d" [llength $failing]]
  puts $metrics [format "hold_ps_FF     %.1f" [path_slack min FF]]
  puts $metrics [format "hold_ps_SS     %.1f" [path_slack min SS]]
  puts $metrics [format "slvt_pct       %.1f" [slvt_share]]
  close $metrics
  puts [exec cat $::build/reports/${round}.txt]
}
