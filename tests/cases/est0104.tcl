# ============================================================================
# est0104.tcl  the route stage's EST-0104 refusal, run alone
# ============================================================================

# The route stage stopped in repair_hold with [ERROR EST-0104] inconsistent
# parasitics state, after a setup repair whose LVT pass had added one buffer
# and met setup. The case repeats that order of steps on the placed
# database in a few minutes: a global route and its estimate, a new cell
# (here made directly, in the stage made by the repair), the incremental
# route's legalization, supply connection and estimate from the global
# routes, then a repair.
#
# EST_ORDER=old: an estimate is the last step before the new cell, as when
#   repair_setup_lvt_first estimated after its LVT pass and, with setup
#   met, ran no SLVT pass. The repair must refuse with EST-0104.
# EST_ORDER=new: a repair is the last step before the new cell, as in the
#   route stage without that estimate. The repair must run.
#
# The case prints its verdict and exits 1 when the tool does otherwise.

source $::env(FLOW_ROOT)/flow/corners.tcl

set order $::env(EST_ORDER)
if {$order ni {old new}} {
  error "est0104: EST_ORDER is old or new, not $order"
}
read_db $::env(CHECK_ODB)
apply_dont_use
apply_layers
read_constraints
set block [ord::get_db_block]

# Pin access, which the stage runs first, takes over ten minutes and has no
# part in the estimator's state, so the global route goes without it
global_route -allow_congestion
estimate_parasitics -global_routing

# The last step before the move
if {$order eq "new"} {
  repair_design -slew_margin 10 -cap_margin 10
}

# One new buffer beside the first placed flop, a third of a site off the
# grid, which the legalizer puts on it, and whose supply pins the supply
# connection joins, as with each cell that a repair adds
set moved ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {![[$inst getMaster] isSequential]} continue
  lassign [$inst getLocation] x y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] est0104_buffer]
  $buffer setLocation [expr {$x + 18}] $y
  $buffer setPlacementStatus PLACED
  set moved [$inst getName]
  break
}
if {$moved eq ""} {
  error "est0104: no placed flop to stand beside"
}
global_route -start_incremental
detailed_placement
global_route -end_incremental
global_connect
estimate_parasitics -global_routing

set refused [catch {repair_design -slew_margin 20 -cap_margin 20} message]
puts "est0104: order $order, buffer beside $moved, repair [expr {$refused ? "refused: $message" : "ran"}]"
set expected [expr {$order eq "old"}]
if {$refused != $expected || ($refused && ![string match *EST-0104* $message])} {
  puts "est0104: FAIL, the tool did not do as the case expects"
  exit 1
}
puts "est0104: as expected"
