# ============================================================================
# headroom_tight.tcl  headroom report against a 40% density limit
# ============================================================================

set ::env(HEADROOM_DENSITY_LIMIT) 40
source $::env(FLOW_ROOT)/scripts/headroom_report.tcl
