# ============================================================================
# fix.tcl  setup and hold repair on the routed database
# ============================================================================

source $::env(FLOW_ROOT)/flow/corners.tcl

load_stage routed
set ::clock_tree_built 1
read_constraints
relax_scan_enable
check_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/fix_start.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build/fix_start.spef
}
foreach corner {SS FF} {
  puts [format "routed %s  setup %.1f ps  hold %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Cells and their masters and places before repair, to find what it touched
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# Repair reads the extracted parasitics, and estimates only the nets it
# changes. LVT first, with SLVT for what LVT leaves failing.
# scan_en is freed for design repair, since its net to the gate clones'
# test enables was left unbuffered (1.3 ns of slew in run 14) and repair
# leaves a constant net alone
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]

set slvt [get_lib_cells */$slvt_cells]
set_dont_use $slvt
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization 70
if {[worst_slack -max -corner SS] < 0} {
  unset_dont_use $slvt
  apply_dont_use
  repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization 70
  set_dont_use $slvt
}

repair_hold 5

foreach corner {SS FF} {
  puts [format "repaired %s  setup %.1f ps  hold %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

detailed_placement
check_placement -verbose

# Nets on new, resized or moved cells, counted for the log; the incremental
# global route finds them itself
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "[dict size $touched] nets touched by the repair"

global_route -end_incremental -congestion_report_file $build/reports/fix_congestion.rpt

# The detailed router, given the old wires of untouched nets beside the
# destroyed ones, broke connectivity in run 15 (zero-length segments, pins not
# visited). Every signal wire is destroyed instead, and the router works from
# the guides, which keep the global route of the untouched nets.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "$destroyed signal wires destroyed"

route_and_fill fix fixed
