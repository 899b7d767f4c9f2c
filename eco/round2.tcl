# ============================================================================
# round2.tcl  sizing and delay cells, with an incremental route
# ============================================================================

source $::env(FLOW_ROOT)/flow/corners.tcl
source $::env(FLOW_ROOT)/flow/incremental.tcl
source $::env(FLOW_ROOT)/flow/vt_swap.tcl
source $::env(FLOW_ROOT)/eco/common.tcl

set round eco_round2
set sdc_file $::env(FLOW_ROOT)/eco/alp_port_eco_func.sdc

# The first round moves no wire, so the base's parasitics still hold
open_round eco_round1 $build/final.spef
set block [ord::get_db_block]
step_done load

# ----------------------------------------------------------------------------
# Worst endpoints at 1.0667 ns
# ----------------------------------------------------------------------------

write_paths_report $build/reports/${round}_paths.txt
step_done paths

# ----------------------------------------------------------------------------
# Clock tree kept
# ----------------------------------------------------------------------------

# Every clock net, and every cell that drives one (tree buffers, SRAM delay
# buffers, clock gates), is out of the repair's reach
set clock_nets {}
set clock_cells 0
foreach db_net [sta::find_all_clk_nets] {
  $db_net setDoNotTouch 1
  lappend clock_nets $db_net
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal] && ![[$iterm getInst] isDoNotTouch]} {
      [$iterm getInst] setDoNotTouch 1
      incr clock_cells
    }
  }
}
puts "[llength $clock_nets] clock nets and $clock_cells clock cells kept"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

remove_fillers

# Cells and the pins of each net before the round
set cells_before [cell_snapshot]
set pins_before [pin_snapshot]

global_route -start_incremental

# Sizing and threshold swaps only. Cloning and pin swaps change the
# netlist's structure, and removing a buffer may take out a hold cell.
# Rebuffering is left out too, since with the incremental global route
# started it stopped the first run of this round with RSZ-0074 (no tree from
# the global routes of net _016530_); hold repair still adds delay cells.
set repair_options {-setup -setup_margin 5 -repair_tns 100 -max_utilization 70
  -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -skip_buffering}

# LVT first, with SLVT for what LVT leaves failing
proc repair_setup_by_sizing {} {
  set slvt [get_lib_cells */$::slvt_cells]
  set_dont_use $slvt
  repair_timing {*}$::repair_options
  puts [format "after LVT repair: setup %.1f ps" [worst_slack -max -corner SS]]
  if {[worst_slack -max -corner SS] < 0} {
    unset_dont_use $slvt
    apply_dont_use
    repair_timing {*}$::repair_options
    set_dont_use $slvt
  }
}
repair_setup_by_sizing
step_done repair_setup

repair_hold 5 {HB1xp67 HB2xp67}
report_corners repaired
step_done repair_hold

# The hold cells took setup at SS from +5.3 to -21.1 ps in the third run of
# this round, so setup is sized once more, as in the route stage
repair_setup_by_sizing
report_corners resized
step_done repair_setup_again

# ----------------------------------------------------------------------------
# Legal placement of new and resized cells
# ----------------------------------------------------------------------------

place_changed_cells $cells_before
step_done detailed_placement

# ----------------------------------------------------------------------------
# Touched instances
# ----------------------------------------------------------------------------

set changed_cells [report_touched $cells_before $build/reports/${round}_touched.txt]

# ----------------------------------------------------------------------------
# Wires of changed nets
# ----------------------------------------------------------------------------

# A clock net must not change
set changed_nets [changed_nets $pins_before $changed_cells]
set changed_clocks {}
foreach net $clock_nets {
  if {[dict exists $changed_nets [$net getName]]} {
    lappend changed_clocks [$net getName]
  }
}
if {[llength $changed_clocks]} {
  error "[llength $changed_clocks] clock nets changed, first [lrange $changed_clocks 0 4]"
}

puts "[destroy_wires [dict values $changed_nets]] wires destroyed of [dict size $changed_nets] changed nets"

global_route -end_incremental -congestion_report_file $build/reports/${round}_congestion.rpt
step_done global_route

# ----------------------------------------------------------------------------
# Detailed route and fill
# ----------------------------------------------------------------------------

route_changed $round $round
write_def $build/$round.def
write_verilog $build/$round.v
write_abstract_lef -bloat_occupied_layers $build/$round.lef
step_done detailed_route

# ----------------------------------------------------------------------------
# Timing on the routed wires
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$round.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build/$round.spef
}
step_done extract

write_round_metrics $round
