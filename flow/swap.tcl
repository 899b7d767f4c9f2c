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

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/swap_start.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build/swap_start.spef
}

source $::env(FLOW_ROOT)/flow/vt_swap.tcl
report_slack routed

# ----------------------------------------------------------------------------
# Swaps on the failing paths
# ----------------------------------------------------------------------------

set swapped [swap_for_setup]

# Routing left six fabric write data port registers at up to -5.4 ps at FF
# in run 24, launched 64 ps ahead of their gated capture. The RVT twin costs
# about a quarter of the LVT cell's delay at SS too, hence the margin.
set slowed [swap_for_hold 30.0]
report_slack final

# ----------------------------------------------------------------------------
# Swap list
# ----------------------------------------------------------------------------

# The extraction drops the router's patches from the wires in this session,
# so the database is not written here. The fix stage applies the list to
# the routed database as read from disk.
set file [open $build/swaps.tcl w]
puts $file "# Threshold swaps chosen by flow/swap.tcl on [file tail $build]/routed.odb; generated"
foreach inst [dict keys [dict merge $swapped $slowed]] {
  puts $file [list [$inst getName] [[$inst getMaster] getName]]
}
close $file
puts "swap list $build/swaps.tcl"
