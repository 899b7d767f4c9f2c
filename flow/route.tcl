# ============================================================================
# route.tcl  global route, repair, detailed route and fill
# ============================================================================

source $::env(FLOW_ROOT)/flow/corners.tcl

load_stage cts
set ::clock_tree_built 1
read_constraints
relax_scan_enable
check_constraints

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Mirroring
# ----------------------------------------------------------------------------

# The tree stage leaves its cells in the orientation of their rows, and they
# are mirrored here, on the database as read, where the result follows the
# database alone (flow/cts.tcl)
optimize_mirroring
check_placement -verbose
fingerprint mirrored

# ----------------------------------------------------------------------------
# Clock port nets
# ----------------------------------------------------------------------------

# The two port nets lose the double-width rule of the clock tree stage. A wide
# wire joining the narrow port pin leaves a shape that M5 and M7 allow only as
# a rectangle, which gave the only nine markers of run 13 (Rect Only).
foreach clock_port {clk apb_pclk} {
  [[$block findBTerm $clock_port] getNet] setNonDefaultRule NULL
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

pin_access

# Congestion is allowed through, so that its report is written before the run
# stops on it
set congestion_report $build/reports/route_congestion.rpt
global_route \
  -congestion_iterations 50 \
  -congestion_report_file $congestion_report \
  -allow_congestion \
  -verbose

# Every overflowing edge is one marker in the report, which this router
# writes as 'violation type' entries
set overflow 0
if {[file exists $congestion_report]} {
  set report [open $congestion_report]
  set overflow [regexp -all -line {^violation type} [read $report]]
  close $report
}
puts "global route overflow markers: $overflow"
if {$overflow} {
  error "global route leaves $overflow overflowing edges; see $congestion_report"
}

# ----------------------------------------------------------------------------
# Repair on global route parasitics
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
fingerprint global_route
report_stage route_global

# scan_en is freed again, as in the clock tree stage: with placement
# parasitics its repair left one BUFx24 driving 65 gate clones' test enables,
# 0.68 ns of slew at SS once routed (run 16)
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]

repair_setup_lvt_first
fingerprint repair_setup

# The repair picks the largest delay cell, and each HB4xp67 that it put on
# a net shared with a setup-critical path cost up to 113 ps at SS (run 18:
# +0.004 ps after setup repair, -110.8 ps after hold repair). The misses left
# here are small (27 ps at most in runs 18 and 19), so the two smallest
# delay cells serve.
repair_hold 10 {HB1xp67 HB2xp67}
fingerprint repair_hold
puts [format "after hold repair, before rerouting: setup %.1f ps" [worst_slack -max -corner SS]]

# Moved and new cells are legalized and their nets routed again
proc reroute_changed {report} {
  global_route -start_incremental
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $report
  global_connect
  estimate_parasitics -global_routing
}
reroute_changed $build/reports/route_congestion_repair.rpt
fingerprint reroute
puts [format "after rerouting: setup %.1f ps" [worst_slack -max -corner SS]]

# Even with the small cells, the stage lost about 50 ps after its setup
# repair (run 20; 12 ps in run 22), so setup is repaired once more on the
# rerouted nets. That repair took hold at FF from +10 to -26.4 ps in run 22,
# so hold is repaired again after it, with the smallest cell only.
repair_setup_lvt_first
reroute_changed $build/reports/route_congestion_setup.rpt
repair_hold 10 {HB1xp67}
fingerprint repair_hold_2

# The smallest delay cell can drive a long scan link, and nine scan inputs
# read 0.32 to 0.37 ns of slew at SS once routed in run 24, past this
# stage's repair at a 10% margin. The limits are repaired once more after
# hold repair, at a 20% margin. A refusal of the repair stops the stage
# with the tool's message.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
reroute_changed $build/reports/route_congestion_hold.rpt
fingerprint reroute_3

foreach corner {SS FF} {
  puts [format "global route %s  setup %.1f ps  hold %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

save_stage route_global

# ----------------------------------------------------------------------------
# Detailed route and fill
# ----------------------------------------------------------------------------

route_and_fill route routed
