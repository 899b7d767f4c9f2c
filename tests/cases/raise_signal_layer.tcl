# ============================================================================
# raise_signal_layer.tcl  copy of the placed database routing up to M8
# ============================================================================

# Signals stop at M7, since M8 and M9 carry power only. A database whose
# signal routing reaches M8 must fail the floorplan check.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set m8 [[ord::get_db_tech] findLayer M8]
if {$m8 eq "NULL"} {
  error "no layer M8 in $::env(CHECK_ODB)"
}
$block setMaxRoutingLayer [$m8 getRoutingLevel]
puts "signal routing raised to level [$block getMaxRoutingLayer]"

write_db $::env(BAD_ODB)
