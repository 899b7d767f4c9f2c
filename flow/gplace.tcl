# ============================================================================
# gplace.tcl  timing and routability driven global placement
# ============================================================================

source $::env(FLOW_ROOT)/flow/config.tcl

load_stage scan
read_constraints

set place_density 0.62

global_placement \
  -density $place_density \
  -timing_driven \
  -routability_driven \
  -pad_left 1 \
  -pad_right 1

estimate_parasitics -placement
report_stage gplace
save_stage gplace
