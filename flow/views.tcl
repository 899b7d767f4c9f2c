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
source $::env(FLOW_ROOT)/flow/corner_views.tcl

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
