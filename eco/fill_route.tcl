# ============================================================================
# fill_route.tcl  route of the patched and legalized fill hold
# ============================================================================

source $::env(FLOW_ROOT)/flow/corners.tcl
source $::env(FLOW_ROOT)/flow/incremental.tcl

set stage fill_routed
load_stage fill_placed
set block [ord::get_db_block]
step_done load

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

# ----------------------------------------------------------------------------
# Base wires freed around the change
# ----------------------------------------------------------------------------

# With FILL_FREE=box, every routed signal net with wire inside the box that
# holds the changed nets' pins (2nd to 98th percentile, plus a margin) is
# routed again with them, and clock nets keep their wires. Otherwise the
# changed nets route around the base's wires.
proc free_box {} {
  set xs {}
  set ys {}
  set changed 0
  foreach net [$::block getNets] {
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
  set margin [expr {5 * [$::block getDbUnitsPerMicron]}]
  set low  [expr {int(0.02 * $count)}]
  set high [expr {int(0.98 * $count)}]
  set box [list [expr {[lindex $xs $low] - $margin}] [expr {[lindex $ys $low] - $margin}] \
                [expr {[lindex $xs $high] + $margin}] [expr {[lindex $ys $high] + $margin}]]
  set dbu [$::block getDbUnitsPerMicron]
  puts [format "changed nets: %d unrouted, pins in (%.1f %.1f) - (%.1f %.1f) um" $changed \
    {*}[lmap value $box {expr {double($value) / $dbu}}]]

  set freed {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} continue
    if {[wire_in_box [$net getWire] $box]} {
      lappend freed $net
    }
  }
  puts "[destroy_wires $freed] base wires freed in the box"
}

if {[info exists ::env(FILL_FREE)] && $::env(FILL_FREE) eq "box"} {
  free_box
}
step_done free

# ----------------------------------------------------------------------------
# Global and detailed route
# ----------------------------------------------------------------------------

# Congestion is allowed through so that the report is written, and the
# stage stops on any overflowing edge in it
set report $build/reports/fill_congestion.rpt
file delete $report
global_route -congestion_iterations 50 -congestion_report_file $report -allow_congestion -verbose
set overflow 0
if {[file exists $report]} {
  set file [open $report]
  set overflow [regexp -all -line {^violation type} [read $file]]
  close $file
}
puts "global route overflow markers: $overflow"
step_done global_route
if {$overflow} {
  error "global route leaves $overflow overflowing edges; see $report"
}

route_changed fill $stage
step_done detailed_route
