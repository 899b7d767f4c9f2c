# ============================================================================
# reroute.tcl  a failed incremental route again, in a new session
# ============================================================================

source $::env(FLOW_ROOT)/flow/corners.tcl
source $::env(FLOW_ROOT)/flow/incremental.tcl

set stage $::env(REROUTE_STAGE)
set label $::env(REROUTE_LABEL)
load_stage ${stage}_retry
file delete $build/${stage}_retry.odb
step_done load

route_changed $label $stage
step_done detailed_route
