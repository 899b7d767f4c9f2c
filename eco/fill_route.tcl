# ============================================================================
# fill_route.tcl  route of the patched and legalized fill hold
# ============================================================================

source $::env(FLOW_ROOT)/flow/corners.tcl
source $::env(FLOW_ROOT)/flow/incremental.tcl

set stage fill_routed
load_stage fill_placed
set block [ord::get_db_block]
step_done load

# ----------------------------------------------------------------------------
# Base wires freed around the change
# ----------------------------------------------------------------------------

# Beside the base's routed wires the changed nets did not fit: the global
# router, incremental or not, kept every routed net as a blockage and was
# still removing overflow after 25 minutes. Every routed signal net with
# wire inside the box that holds the changed nets' pins (2nd to 98th
# percentile, plus a margin) is routed again with them. Clock nets keep
# their wires.
set xs {}
set ys {}
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] < 2} continue
  incr changed
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
}
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set count [llength $xs]
set margin [expr {5 * [$block getDbUnitsPerMicron]}]
set low  [expr {int(0.02 * $count)}]
set high [expr {int(0.98 * $count)}]
set box [list [expr {[lindex $xs $low] - $margin}] [expr {[lindex $ys $low] - $margin}] \
              [expr {[lindex $xs $high] + $margin}] [expr {[lindex $ys $high] + $margin}]]
set dbu [$block getDbUnitsPerMicron]
puts [format "changed nets: %d unrouted, pins in (%.1f %.1f) - (%.1f %.1f) um" $changed \
  {*}[lmap value $box {expr {double($value) / $dbu}}]]

# Whether a routed wire has a segment in the box
proc wire_in_box {wire box} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      return 0
    }
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION ||
        $opcode == $odb::dbWireDecoder_SHORT} {
      set previous {}
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {![llength $previous]} {
        set previous $point
      }
      lassign $previous px py
      lassign $point x y
      if {[touches [list $box] [expr {min($px, $x)}] [expr {min($py, $y)}] \
             [expr {max($px, $x)}] [expr {max($py, $y)}]]} {
        return 1
      }
      set previous $point
    }
  }
}

set freed {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} continue
  if {[wire_in_box [$net getWire] $box]} {
    lappend freed $net
  }
}
puts "[destroy_wires $freed] base wires freed in the box"
step_done free

global_route -congestion_report_file $build/reports/fill_congestion.rpt -verbose
step_done global_route

route_changed fill $stage
step_done detailed_route
