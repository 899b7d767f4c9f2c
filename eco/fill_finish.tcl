# ============================================================================
# fill_finish.tcl  views, parasitics and figures of the fill ECO
# ============================================================================

source $::env(FLOW_ROOT)/flow/corners.tcl
source $::env(FLOW_ROOT)/flow/incremental.tcl
source $::env(FLOW_ROOT)/flow/clock_sinks.tcl
source $::env(FLOW_ROOT)/eco/fill_logic.tcl

load_stage fill_routed
add_rvt_masters
set ::clock_tree_built 1
read_constraints
relax_scan_enable
check_constraints
check_placement -verbose
global_connect
check_supply_pins
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

save_stage fill
write_def $build/fill.def
write_verilog $build/fill.v
write_abstract_lef -bloat_occupied_layers $build/fill.lef
step_done views

# ----------------------------------------------------------------------------
# Timing on the routed wires
# ----------------------------------------------------------------------------

# Extracted after every view is written, since extraction drops the
# router's patches from the wires of the session
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/fill.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build/fill.spef
}
report_corners routed
report_stage fill
step_done extract

set file [open $build/reports/fill_endpoint_pins.txt]
set changed_pins [get_pins [split [string trim [read $file]] "\n"]]
close $file
report_changed routed
report_changed_paths $build/reports/fill_paths_routed.txt

# ----------------------------------------------------------------------------
# Clock arrivals of new flops
# ----------------------------------------------------------------------------

# Each leaf that took new flops, with the mean arrival at SS of its own
# flops before the change, of its own flops now and of the new flops now,
# and the neighbours' mean that the new flops aimed at
set file [open $build/reports/fill_clock_leaves.txt]
gets $file
set leaves [dict create]
foreach line [split [string trim [read $file]] "\n"] {
  lassign $line flop leaf before target distance
  dict lappend leaves $leaf [list $flop $before $target $distance]
}
close $file

set report [open $build/reports/fill_clock.txt w]
puts $report [format "%-28s %4s %4s %9s %9s %9s %9s %6s" leaf base new base_was base_now new_now aimed max_um]
set worst 0.0
dict for {leaf entries} $leaves {
  set net [$block findNet $leaf]
  set new_names [lmap entry $entries {db_name [lindex $entry 0]}]
  set base {}
  set new {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![is_flop $inst]} continue
    if {[$inst getName] in $new_names} {
      lappend new $inst
    } else {
      lappend base $inst
    }
  }
  set aimed [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 2}]] / [llength $entries]}]
  set reach [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 3}]]
  set new_now [mean_arrival_ps $new SS]
  puts $report [format "%-28s %4d %4d %9.1f %9.1f %9.1f %9.1f %6.1f" $leaf [llength $base] [llength $new] \
    [lindex $entries 0 1] [mean_arrival_ps $base SS] $new_now $aimed $reach]
  set worst [expr {max($worst, abs($new_now - $aimed))}]
}
puts $report ""
puts $report [format "largest difference of a leaf's new flops from their neighbours' mean: %.1f ps" $worst]
close $report
puts [exec cat $build/reports/fill_clock.txt]
step_done clock

# ----------------------------------------------------------------------------
# Removed cells for sign-off
# ----------------------------------------------------------------------------

# Sign-off's frozen placement counts every removed base cell, so each one is
# named as an exception, with its reason from the patch's list
set file [open $build/reports/fill_removed.txt]
gets $file
set entries [split [string trim [read $file]] "\n"]
close $file
set toml [open $build/fill_frozen.toml w]
puts $toml "# Base cells that the fill ECO removes, from $build/reports/fill_removed.txt"
puts $toml ""
puts $toml "\[frozen\]"
puts $toml "reason = \"cells of the base that revision 1.1 no longer needs: registers that it drops, and logic and buffers left without a load once their endpoints take the new logic\""
puts $toml "except = \["
foreach entry $entries {
  set name [lindex $entry 0]
  set why [join [lrange $entry 2 end]]
  puts $toml [format "  %-44s # %s, %s" "\"[string map {\\ \\\\ \" \\\"} $name]\"," [lindex $entry 1] $why]
}
puts $toml "\]"
close $toml
puts "[llength $entries] removed cells written to $build/fill_frozen.toml"
