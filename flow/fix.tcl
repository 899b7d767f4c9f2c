# ============================================================================
# fix.tcl  incremental setup and hold repair on the routed database
# ============================================================================

source $::env(FLOW_ROOT)/flow/corners.tcl
source $::env(FLOW_ROOT)/flow/incremental.tcl

proc extract_corners {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
}

load_stage routed
set ::clock_tree_built 1
read_constraints
relax_scan_enable
check_constraints

set block [ord::get_db_block]
step_done load

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# The parasitics come from the swap stage's session. Extracting in this one
# drops the router's patches from the wires that the detailed route then
# reads: two runs on run 22's database met 1.6 million markers a third of
# the way into the first pass, and the same route without extraction or
# repair met none.
foreach corner {SS FF} {
  read_spef -corner $corner $build/swap_start.spef
}
report_corners routed
step_done parasitics

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

remove_fillers

# Cells and the pins of each net before repair
set cells_before [cell_snapshot]
set pins_before [pin_snapshot]

global_route -start_incremental

# scan_en is freed for design repair, since its net to the gate clones'
# test enables was left unbuffered (1.3 ns of slew in run 14) and repair
# leaves a constant net alone
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
step_done repair_design

# LVT first, with SLVT for what LVT leaves failing. The shared procedure is
# not used, since it estimates every net between its passes, which would
# replace the extracted parasitics; repair estimates only the nets it changes.
set slvt [get_lib_cells */$slvt_cells]
set_dont_use $slvt
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization 70
if {[worst_slack -max -corner SS] < 0} {
  unset_dont_use $slvt
  apply_dont_use
  repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization 70
  set_dont_use $slvt
}
step_done repair_setup

# Small delay cells only, as in the route stage
repair_hold 5 {HB1xp67 HB2xp67}
report_corners repaired
step_done repair_hold

# ----------------------------------------------------------------------------
# Legal placement of new and resized cells
# ----------------------------------------------------------------------------

place_changed_cells $cells_before
step_done detailed_placement

# ----------------------------------------------------------------------------
# Wires of changed nets
# ----------------------------------------------------------------------------

set changed [changed_cells $cells_before]
set nets [changed_nets $pins_before $changed]
puts "[llength $changed] cells changed, [destroy_wires [dict values $nets]] wires destroyed of [dict size $nets] changed nets"

global_route -end_incremental -congestion_report_file $build/reports/fix_congestion.rpt
step_done global_route

# ----------------------------------------------------------------------------
# Detailed route and fill
# ----------------------------------------------------------------------------

route_changed fix fixed
step_done detailed_route

# ----------------------------------------------------------------------------
# Timing on the routed wires
# ----------------------------------------------------------------------------

extract_corners $build/fixed.spef
report_corners fixed
step_done extract
