# ============================================================================
# views.tcl  Liberty timing view of a routed revision
# ============================================================================

set platform  $::env(FLOW_HOME)/platforms/asap7
set build     $::env(FLOW_BUILD)
set lib_dir   $::env(FLOW_LIB_DIR)
set top       $::env(FLOW_TOP)
set sdc_file  $::env(FLOW_SDC)
set corner    $::env(VIEW_CORNER)

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries of one corner
# ----------------------------------------------------------------------------

# Each corner is written in a session of its own. With both corners loaded,
# the fast view takes the slow clock-to-output and hides hold at the chip.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeram7_64x256} {
  read_lef $platform/lef/$master.lef
}
source $platform/liberty_suppressions.tcl

# The kit holds two fast RVT views of the simple cells, and the older one
# is the flow's and sign-off's
foreach vt {LVT SLVT RVT} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_*.lib]] 0]
  }
}
foreach master {fakeram_256x128 fakeram7_64x256} {
  read_liberty $lib_dir/$master.lib
}

# ----------------------------------------------------------------------------
# Routed block
# ----------------------------------------------------------------------------

# The base's final database, or the ECO's
set stem $::env(VIEW_STEM)
read_db $build/$stem.odb
read_spef $build/$stem.spef

# The SDC's port driver would be counted into every arc of the view, so
# the chip's own drivers would be counted twice
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
source $sdc_file
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

set view $::env(VIEW_LIB)
write_timing_model -library_name [file rootname [file tail $view]] $view
puts "view $view"
