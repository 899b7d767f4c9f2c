# ============================================================================
# limits.tcl  slew limits met by threshold swaps on the routed database
# ============================================================================

source $::env(FLOW_ROOT)/flow/corners.tcl
source $::env(FLOW_ROOT)/flow/incremental.tcl
source $::env(FLOW_ROOT)/flow/vt_swap.tcl

load_stage fixed
set ::clock_tree_built 1
read_constraints
relax_scan_enable
check_constraints
add_rvt_masters

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# This session writes a swap list and never the database, which the final
# stage reads from disk, so the extraction cannot spoil its wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/fixed.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build/fixed.spef
}
step_done parasitics

# ----------------------------------------------------------------------------
# Pins near the slew limit
# ----------------------------------------------------------------------------

# A scan link from u_egress_rsp.pick_valid ran 100 um to its next flop and
# read 0.323 ns at SS at sign-off in run 25, 3 ps over the kit's 0.32 ns, on
# a net that no repair had touched since global routing. The pins within 5%
# of the limit are found here in both modes' sense (scan_en free) and their
# drivers take their SLVT twins, which drive harder from the same pins.
set slew_limit_ps 304
set_max_transition $slew_limit_ps [current_design]
unset_case_analysis [get_ports scan_en]

set violators [slew_violators]
puts "[llength $violators] pins over $slew_limit_ps ps"

set swapped [dict create]
foreach name $violators {
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name]]] {
    if {[get_property $pin direction] ne "output"} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[dict exists $swapped $inst]} continue
    set twin [vt_twin $inst L SL]
    if {$twin eq "NULL"} {
      puts "  [get_full_name $pin] drives $name and has no SLVT twin"
      continue
    }
    dict set swapped $inst [$inst getMaster]
    $inst swapMaster $twin
  }
}
sta::delays_invalid
puts "[dict size $swapped] drivers swapped to SLVT, [llength [slew_violators]] pins left over $slew_limit_ps ps"

# ----------------------------------------------------------------------------
# Hold kept
# ----------------------------------------------------------------------------

# scan_en stays free here, so that a swap that costs hold on a scan link or
# on the enable's own tree, both checked at sign-off in mode shift, is taken
# back as well
foreach corner {FF SS} {
  set swapped [restore_for_hold $swapped $corner]
}
set_case_analysis 0 [get_ports scan_en]
report_slack limits

# ----------------------------------------------------------------------------
# Swap list
# ----------------------------------------------------------------------------

set file [open $build/limit_swaps.tcl w]
puts $file "# Threshold swaps chosen by flow/limits.tcl on [file tail $build]/fixed.odb; generated"
foreach inst [dict keys $swapped] {
  puts $file [list [$inst getName] [[$inst getMaster] getName]]
}
close $file
puts "swap list $build/limit_swaps.tcl"
