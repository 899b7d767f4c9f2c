# ============================================================================
# fix.tcl  hold and slew repair on the routed database
# ============================================================================

source $::env(FLOW_ROOT)/flow/corners.tcl
source $::env(FLOW_ROOT)/flow/incremental.tcl

load_stage routed
set ::clock_tree_built 1
read_constraints
relax_scan_enable
check_constraints

set block [ord::get_db_block]
apply_swaps $build/swaps.tcl
step_done load

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# The parasitics come from the swap stage's session, since the swaps move
# no wire. Extracting in this one drops the router's patches from the
# wires that the detailed route then reads: two runs on run 22's database
# met 1.6 million markers a third of the way into the first pass, and the
# same route without extraction or repair met none.
foreach corner {SS FF} {
  read_spef -corner $corner $build/swap_start.spef
}
report_corners swapped
step_done parasitics

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# Detailed routing took hold at FF from +1.4 ps at the global route to
# -13.2 ps on 210 endpoints in run 25, and RVT swaps left 97 of them. The
# two smallest delay cells go on what is left, at a 5 ps margin over the
# SDC's 8 ps, and nothing else is repaired, so that few nets move.
remove_fillers
set cells_before [cell_snapshot]
set pins_before [pin_snapshot]

global_route -start_incremental
repair_hold 5 {HB1xp67 HB2xp67}
report_corners repaired
step_done repair_hold

# ----------------------------------------------------------------------------
# Slew repair
# ----------------------------------------------------------------------------

# A 97 um scan link from an SLVT flop read 0.337 ns at SS at sign-off in run
# 40, which threshold swaps cannot mend. Scan links on nets over 0.30 ns in
# either mode (scan_en free) get a buffer beside their driver.
set_max_transition 300 [current_design]
unset_case_analysis [get_ports scan_en]
set violators [slew_violators]
set_case_analysis 0 [get_ports scan_en]
puts "[llength $violators] pins over 300 ps"

set buffered [buffer_scan_links $violators BUFx4_ASAP7_75t_L]
puts "$buffered scan links buffered"
report_corners buffered
step_done repair_slew

# ----------------------------------------------------------------------------
# Legal placement of new cells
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
