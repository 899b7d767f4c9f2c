# ============================================================================
# round1.tcl  threshold swaps at 937.5 MHz, no wire moved
# ============================================================================

source $::env(FLOW_ROOT)/flow/corners.tcl
source $::env(FLOW_ROOT)/flow/incremental.tcl
source $::env(FLOW_ROOT)/flow/vt_swap.tcl
source $::env(FLOW_ROOT)/eco/common.tcl

set round eco_round1
set sdc_file $::env(FLOW_ROOT)/eco/alp_port_eco_func.sdc

open_round final $build/final.spef
set block [ord::get_db_block]
step_done load

# ----------------------------------------------------------------------------
# Worst endpoints at 1.0667 ns
# ----------------------------------------------------------------------------

write_paths_report $build/reports/${round}_paths.txt
step_done paths

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

# Setup at SS first, then hold at FF, each on the paths that fail. The RVT
# twin costs about a quarter of the LVT cell's delay at SS, hence the setup
# margin of a hold swap.
set cells_before [cell_snapshot]
# The swap procs check hold at FF; round 1's SLVT swaps also left hold at
# SS at -0.3 ps on run 25's base, which sign-off checks as well
set swapped [restore_for_hold [swap_for_setup] SS]
set slowed [swap_for_hold 30.0]
report_slack swapped
report_touched $cells_before $build/reports/${round}_touched.txt
step_done swaps

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

# Fill stays as it is: placing it again would count every filler as touched
save_stage $round
write_def $build/$round.def
write_verilog $build/$round.v
write_abstract_lef -bloat_occupied_layers $build/$round.lef
write_round_metrics $round
