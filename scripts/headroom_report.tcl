# ============================================================================
# headroom_report.tcl  ECO headroom in the tracker and lookup regions
# ============================================================================

proc fail {message} {
  puts "headroom_report: $message"
  puts "headroom_report FAIL"
  exit 1
}

if {![info exists ::env(CHECK_ODB)] || ![file readable $::env(CHECK_ODB)]} {
  fail "CHECK_ODB is not set or not readable"
}
if {[catch {read_db $::env(CHECK_ODB)} message]} {
  fail "read_db: $message"
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# The base leaves room where the ECO's sizing and buffering will land
set density_limit 70.0
set routing_limit 85.0
set slvt_limit    20.0
set signal_layers {M2 M3 M4 M5 M6 M7}
if {[info exists ::env(HEADROOM_DENSITY_LIMIT)]} {
  set density_limit $::env(HEADROOM_DENSITY_LIMIT)
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# The tracker is the box that holds the middle 90% of its flops in each
# direction, since its logic carries no unit name; the lookup is the ways'
# band from the west side of way 0 to the east side of way 3, lookup
# channels and select gap included
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {![string match u_tracker* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  set box [$inst getBBox]
  lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
}
if {[llength $xs] < 100} {
  fail "found [llength $xs] tracker flops"
}
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set low  [expr {int(0.05 * [llength $xs])}]
set high [expr {int(0.95 * [llength $xs])}]
set regions [dict create tracker [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]]

set ways {}
set macros {}
set macro_bodies {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  lappend macro_bodies [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lappend macros [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend ways [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $ways] != 4} {
  fail "found [llength $ways] ways, not four"
}
dict set regions lookup [list \
  [tcl::mathfunc::min {*}[lmap box $ways {lindex $box 0}]] \
  [tcl::mathfunc::min {*}[lmap box $ways {lindex $box 1}]] \
  [tcl::mathfunc::max {*}[lmap box $ways {lindex $box 2}]] \
  [tcl::mathfunc::max {*}[lmap box $ways {lindex $box 3}]]]

proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set dx [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
  set dy [expr {min($ay2, $by2) - max($ay1, $by1)}]
  expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}
}

# ----------------------------------------------------------------------------
# Placement density
# ----------------------------------------------------------------------------

# Standard cells over the area that macros and their halos leave free, fill
# left out
set cells 0
set slvt 0
set used [dict create tracker 0.0 lookup 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match FILL* [$master getName]]} continue
  if {[$master getType] eq "CORE"} {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set box [$inst getBBox]
  set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  dict for {name region} $regions {
    dict set used $name [expr {[dict get $used $name] + [overlap $cell $region]}]
  }
}
if {!$cells} {
  fail "no standard cells"
}

set failed {}
set slvt_share [expr {100.0 * $slvt / $cells}]
puts [format "%-24s %8.1f%%  (%d of %d cells, limit %.0f%%)" "SLVT share" $slvt_share $slvt $cells $slvt_limit]
if {$slvt_share >= $slvt_limit} {
  lappend failed "SLVT share"
}

dict for {name region} $regions {
  lassign $region x1 y1 x2 y2
  set free [expr {double($x2 - $x1) * ($y2 - $y1)}]
  foreach macro $macros {
    set free [expr {$free - [overlap $macro $region]}]
  }
  set density [expr {100.0 * [dict get $used $name] / $free}]
  puts [format "%-24s %8.1f%%  (%.0f um2 free, limit %.0f%%)" "$name density" $density \
    [expr {$free / $dbu / $dbu}] $density_limit]
  if {$density >= $density_limit} {
    lappend failed "$name density"
  }
}

# ----------------------------------------------------------------------------
# Routing usage
# ----------------------------------------------------------------------------

# Routed signal wire on each layer inside a region, over the length of that
# layer's tracks across the region that power leaves free; the placed
# database, with no wires, fails here
set wire_length [dict create]
set segments 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set previous {}
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [$decoder getPoint]
      if {[llength $previous]} {
        lassign $previous px py
        lassign $point x y
        set layer [[$decoder getLayer] getName]
        set segment [list [expr {min($px, $x)}] [expr {min($py, $y)}] [expr {max($px, $x)}] [expr {max($py, $y)}]]
        dict for {name region} $regions {
          lassign $region rx1 ry1 rx2 ry2
          lassign $segment sx1 sy1 sx2 sy2
          if {$sx2 < $rx1 || $sx1 > $rx2 || $sy2 < $ry1 || $sy1 > $ry2} continue
          set inside [expr {max(0, min($sx2, $rx2) - max($sx1, $rx1)) + max(0, min($sy2, $ry2) - max($sy1, $ry1))}]
          dict set wire_length $name $layer [expr {[dict exists $wire_length $name $layer] ? [dict get $wire_length $name $layer] + $inside : $inside}]
        }
        incr segments
      }
      set previous [lrange $point 0 1]
    }
  }
}
if {!$segments} {
  fail "no routed signal wire"
}

proc intersect {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  list [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}] [expr {min($ax2, $bx2)}] [expr {min($ay2, $by2)}]
}

# Power rails and straps on a signal layer take the tracks under them and
# half a pitch beside each edge. Under a macro, M2 to M4 count once, with
# the macro.
set tech [ord::get_db_tech]
set strap_area [dict create]
set straps 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      set layer_name [[$sbox getTechLayer] getName]
      if {$layer_name ni $signal_layers} continue
      set half [expr {[[$tech findLayer $layer_name] getPitch] / 2}]
      set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      if {[$sbox getDX] < [$sbox getDY]} {
        lset box 0 [expr {[lindex $box 0] - $half}]
        lset box 2 [expr {[lindex $box 2] + $half}]
      } else {
        lset box 1 [expr {[lindex $box 1] - $half}]
        lset box 3 [expr {[lindex $box 3] + $half}]
      }
      dict for {name region} $regions {
        set blocked [overlap $box $region]
        if {$blocked == 0.0} continue
        if {$layer_name in {M2 M3 M4}} {
          foreach macro $macro_bodies {
            set blocked [expr {$blocked - [overlap [intersect $box $macro] $region]}]
          }
        }
        dict set strap_area $name $layer_name [expr {[dict exists $strap_area $name $layer_name] ?
          [dict get $strap_area $name $layer_name] + $blocked : $blocked}]
      }
      incr straps
    }
  }
}
if {!$straps} {
  fail "no power rail or strap on a signal layer"
}

dict for {name region} $regions {
  lassign $region x1 y1 x2 y2
  set total_used 0.0
  set total_capacity 0.0
  set layer_usage {}
  foreach layer_name $signal_layers {
    set layer [$tech findLayer $layer_name]
    # Tracks times their length is the area over the pitch; the macros
    # block M1 to M4 under them
    set area [expr {double($x2 - $x1) * ($y2 - $y1)}]
    if {$layer_name in {M2 M3 M4}} {
      foreach macro $macro_bodies {
        set area [expr {$area - [overlap $macro $region]}]
      }
    }
    if {[dict exists $strap_area $name $layer_name]} {
      set area [expr {$area - [dict get $strap_area $name $layer_name]}]
    }
    set capacity [expr {$area / [$layer getPitch]}]
    set length [expr {[dict exists $wire_length $name $layer_name] ? [dict get $wire_length $name $layer_name] : 0.0}]
    set total_used [expr {$total_used + $length}]
    set total_capacity [expr {$total_capacity + $capacity}]
    lappend layer_usage [format "%s %.0f%%" $layer_name [expr {100.0 * $length / $capacity}]]
  }
  set usage [expr {100.0 * $total_used / $total_capacity}]
  puts [format "%-24s %8.1f%%  (limit %.0f%%; %s)" "$name routing" $usage $routing_limit [join $layer_usage ", "]]
  if {$usage >= $routing_limit} {
    lappend failed "$name routing"
  }
}

if {[llength $failed]} {
  puts "missed: [join $failed {, }]"
  puts "headroom_report FAIL"
  exit 1
}
puts "headroom_report PASS"
exit 0
