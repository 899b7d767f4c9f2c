# ============================================================================
# gplace.tcl  timing and routability driven global placement
# ============================================================================

source $::env(FLOW_ROOT)/flow/config.tcl

load_stage scan
read_constraints

set place_density 0.62

# The timing-driven passes keep no repair buffers: kept mid-placement, they
# join no group, and with the tracker fenced the placement outside it
# diverged (wirelength up 16 times, overflow from 0.19 to 0.76). Repair
# follows in the placement stage.
global_placement \
  -density $place_density \
  -timing_driven \
  -keep_resize_below_overflow 0 \
  -routability_driven \
  -pad_left 1 \
  -pad_right 1

estimate_parasitics -placement
report_stage gplace
save_stage gplace
