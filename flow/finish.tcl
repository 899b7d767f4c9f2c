# ============================================================================
# finish.tcl  final database, DEF, netlist and layout picture
# ============================================================================

source $::env(FLOW_ROOT)/flow/corners.tcl
source $::env(FLOW_ROOT)/flow/incremental.tcl

load_stage fixed
set ::clock_tree_built 1
read_constraints
relax_scan_enable
apply_swaps $build/limit_swaps.tcl
apply_swaps $build/port_hold.tcl
check_placement -verbose
global_connect
check_supply_pins

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

save_stage final
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v
write_abstract_lef -bloat_occupied_layers $build/final.lef
write_sdc -no_timestamp $build/final.sdc

# ----------------------------------------------------------------------------
# Timing on the routed wires
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build/final.spef
}
foreach corner {SS FF} {
  puts [format "routed %s  setup %.1f ps  hold %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_stage final

# ----------------------------------------------------------------------------
# Timing at the ECO's period
# ----------------------------------------------------------------------------

# The same constraints at 1.0667 ns show what the 937.5 MHz ECO must find;
# this report is not a sign-off. The SPEF is read again after the loads.
set file [open $sdc_file]
set text [read $file]
close $file
if {![regsub -line {^set clk_period 1111\.0$} $text {set clk_period 1066.7} text]} {
  error "no core clock period to replace in $sdc_file"
}
set eco_sdc $build/reports/alp_port_func_1067.sdc
set file [open $eco_sdc w]
puts -nonewline $file $text
close $file
set sdc_file $eco_sdc
read_constraints
relax_scan_enable
foreach corner {SS FF} {
  read_spef -corner $corner $build/final.spef
}
set failing [llength [find_timing_paths -path_delay max -corner SS -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max 0.0]]
set metrics [open $build/reports/eco_period.txt w]
puts $metrics [format "period_ps      1066.7"]
puts $metrics [format "setup_ps_SS    %.1f" [worst_slack -max -corner SS]]
puts $metrics [format "tns_ps_SS      %.1f" [total_negative_slack -max -corner SS]]
puts $metrics [format "failing        %d" $failing]
close $metrics
puts [exec cat $build/reports/eco_period.txt]

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

save_image -resolution 0.1 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $build/reports/final_full.png
