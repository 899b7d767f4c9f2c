# ============================================================================
# check_floorplan.tcl  placed design against floorplan and scan targets
# ============================================================================

set failures 0

proc result {name passed detail} {
  if {!$passed} {
    incr ::failures
  }
  puts [format "%-4s %-20s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
}

# A check that can't read what it needs fails
proc check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    result $name 0 "could not be checked: $message"
  }
}

if {![info exists ::env(CHECK_ODB)] || ![file readable $::env(CHECK_ODB)]} {
  puts "FAIL database           CHECK_ODB names no readable database"
  exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL database           $::env(CHECK_ODB) holds no block"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  expr {$value / double($::dbu)}
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set utilization_target 52.0
set utilization_margin 5.0
set aspect_target      2.0
set aspect_margin      0.01
set halo_um            5.0
set site_width         0.054
set row_height         0.270
set chain_count        16
set signal_levels      {2 7}
set supply_layers      {M1 M2 M5 M6 M7 M8 M9}
set top_supply_layers  {M8 M9}

set orientations {
  way0   MY  way1   R0  way2   MY  way3   R0
  write0 MY  write1 MY  write2 MY  write3 MY
  read0  R0  read1  R0  read2  R0  read3  R0
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# The die is the block's outline
check outline {
  set die [$block getDieArea]
  set aspect [expr {double([$die dy]) / [$die dx]}]
  result outline [expr {abs($aspect - $aspect_target) <= $aspect_margin}] \
    [format "die %.3f x %.3f um, height %.4f times the width" [um [$die dx]] [um [$die dy]] $aspect]
}

check utilization {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILL* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set percent [expr {100.0 * $used / $core_area}]
  result utilization [expr {abs($percent - $utilization_target) <= $utilization_margin}] \
    [format "%.1f%% of the core (cells, taps and macros), target %.0f%% within %.0f" \
      $percent $utilization_target $utilization_margin]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x128" && [regexp {gen_way\[(\d)\]} $name -> index]} {
    dict set macros way$index $inst
  } elseif {$master eq "fakeram7_64x256" && [regexp {^u_wbuf.*gen_bank\[(\d)\]} $name -> index]} {
    dict set macros write$index $inst
  } elseif {$master eq "fakeram7_64x256" && [regexp {^u_rbuf.*gen_bank\[(\d)\]} $name -> index]} {
    dict set macros read$index $inst
  } else {
    dict set macros unknown:$name $inst
  }
}

check macro_set {
  set expected [lsort [dict keys $orientations]]
  set found [lsort [dict keys $macros]]
  result macro_set [expr {$found eq $expected}] "found [llength $found] macros: $found"
}

check orientation {
  set wrong {}
  dict for {key orientation} $orientations {
    if {![dict exists $macros $key]} {
      lappend wrong "$key missing"
    } elseif {[[dict get $macros $key] getOrient] ne $orientation} {
      lappend wrong "$key [[dict get $macros $key] getOrient] for $orientation"
    }
  }
  result orientation [expr {![llength $wrong]}] \
    [expr {[llength $wrong] ? [join $wrong ", "] : "write banks MY, read banks R0, ways MY R0 MY R0"}]
}

# Inside the core, on sites and rows, fixed, and clear of each other
check macro_legal {
  set problems {}
  set boxes {}
  dict for {key inst} $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$key outside the core"
    }
    set x [expr {[um [expr {[$box xMin] - [$core xMin]}]] / $site_width}]
    set y [expr {[um [expr {[$box yMin] - [$core yMin]}]] / $row_height}]
    if {abs($x - round($x)) > 1e-6 || abs($y - round($y)) > 1e-6} {
      lappend problems "$key off the placement grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "$key is [$inst getPlacementStatus]"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend problems "$key overlaps $other"
      }
    }
    lappend boxes $key $box
  }
  result macro_legal [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join $problems ", "] : "inside the core, on the grid, fixed, no overlap"}]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Each macro has its halo, and no row or standard cell lies within it
check halos {
  set problems {}
  set margin [expr {round($halo_um * $dbu) - 1}]
  dict for {key inst} $macros {
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      lappend problems "$key has no halo"
      continue
    }
    foreach side {xMin yMin xMax yMax} {
      if {abs([um [$halo $side]] - $halo_um) > 1e-6} {
        lappend problems "$key halo [um [$halo $side]] um"
        break
      }
    }
  }
  set kept {}
  dict for {key inst} $macros {
    set box [$inst getBBox]
    lappend kept [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  set rows 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach area $kept {
      lassign $area x1 y1 x2 y2
      if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
        incr rows
      }
    }
  }
  if {$rows} {
    lappend problems "$rows rows reach into a halo"
  }
  set cells 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach area $kept {
      lassign $area x1 y1 x2 y2
      if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
        incr cells
      }
    }
  }
  if {$cells} {
    lappend problems "$cells cells inside a halo"
  }
  result halos [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join $problems ", "] : "$halo_um um around each macro, clear of rows and cells"}]
}

check blockages {
  set soft 0
  set outside 0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    incr soft
    set box [$blockage getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
        [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
      incr outside
    }
  }
  result blockages [expr {$soft >= 6 && !$outside}] \
    "$soft soft placement blockages in the channel mouths, $outside outside the core"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set die [$block getDieArea]

proc pin_side {bterm} {
  set sides {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] <= [$::die xMin]} {
        lappend sides west:$layer
      } elseif {[$box xMax] >= [$::die xMax]} {
        lappend sides east:$layer
      } elseif {[$box yMin] <= [$::die yMin]} {
        lappend sides south:$layer
      } elseif {[$box yMax] >= [$::die yMax]} {
        lappend sides north:$layer
      } else {
        lappend sides inside:$layer
      }
    }
  }
  return [lsort -unique $sides]
}

check pins {
  set problems {}
  set counts {west 0 east 0 south 0}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    switch -glob $name {
      lnk_*   { set expected west  }
      fab_*   { set expected east  }
      default { set expected south }
    }
    set layers [expr {$expected eq "south" ? {M5 M7} : {M4 M6}}]
    set sides [pin_side $bterm]
    if {![llength $sides]} {
      lappend problems "$name has no pin"
      continue
    }
    foreach side $sides {
      lassign [split $side :] edge layer
      if {$edge ne $expected || $layer ni $layers} {
        lappend problems "$name on $edge $layer"
      }
    }
    dict incr counts $expected
  }
  result pins [expr {![llength $problems]}] \
    [expr {[llength $problems] ? "[llength $problems] misplaced, first [lrange $problems 0 4]" : \
      "lnk_ west [dict get $counts west], fab_ east [dict get $counts east], others south [dict get $counts south]"}]
}

# Bits of each bus rise with the coordinate along the edge
check pin_order {
  set buses {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^(.*)\[(\d+)\]$} [$bterm getName] -> bus index]} continue
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set along [expr {[string match lnk_* $bus] || [string match fab_* $bus] ? [$box yMin] : [$box xMin]}]
    dict lappend buses $bus [list $index $along]
  }
  set reversed {}
  dict for {bus bits} $buses {
    set last -1
    foreach bit [lsort -integer -index 0 $bits] {
      if {[lindex $bit 1] <= $last} {
        lappend reversed $bus
        break
      }
      set last [lindex $bit 1]
    }
  }
  result pin_order [expr {![llength $reversed]}] \
    [expr {[llength $reversed] ? "out of order: $reversed" : "[dict size $buses] buses in bit order"}]
}

# A net named after a port must be that port's net, or a written netlist
# joins the two
check port_nets {
  set strays {}
  foreach net [$block getNets] {
    set port [$block findBTerm [$net getName]]
    if {$port ne "NULL" && [$port getNet] ne $net} {
      lappend strays [$net getName]
    }
  }
  result port_nets [expr {![llength $strays]}] \
    [expr {[llength $strays] ? "nets named after ports they do not reach: [lrange $strays 0 4]" : "every net named after a port is on it"}]
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

check signal_layers {
  set levels [list [$block getMinRoutingLayer] [$block getMaxRoutingLayer]]
  set above {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [lindex $signal_levels 1]} {
        lappend above [$net getName]
        break
      }
    }
  }
  result signal_layers [expr {$levels eq $signal_levels && ![llength $above]}] \
    "routing levels [join $levels -] (M2 to M7 wanted), [llength $above] signal nets above M7"
}

check supply_layers {
  set used {}
  foreach net {VDD VSS} {
    set found [$block findNet $net]
    if {$found eq "NULL"} {
      error "no net $net"
    }
    foreach swire [$found getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getWireShapeType] eq "DRCFILL"} continue
        set layer [$box getTechLayer]
        if {$layer ne "NULL"} {
          lappend used [$layer getName]
        }
      }
    }
  }
  set used [lsort -unique $used]
  set stray [lmap layer $used {expr {$layer in $supply_layers ? [continue] : $layer}}]
  set missing [lmap layer $top_supply_layers {expr {$layer in $used ? [continue] : $layer}}]
  result supply_layers [expr {![llength $stray] && ![llength $missing]}] \
    "supply straps on $used"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc is_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

# Buffers, inverters and the delay cells of hold repair
proc is_repeater {inst} {
  set name [[$inst getMaster] getName]
  expr {[string match BUF* $name] || [string match INV* $name] || [string match HB* $name]}
}

proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set iterm [$driver findITerm CLK]
    } elseif {[is_repeater $driver]} {
      set iterm [$driver findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# The next link of a chain: the scan input or scan output port that a net
# reaches through buffers and inverters, which repair may have added
proc next_links {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    if {$current eq "NULL"} continue
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found port:[$bterm getName]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found flop:[$inst getName]
      } elseif {[is_repeater $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

check chains {
  set problems {}
  set on_chain {}
  set summary {}
  for {set index 0} {$index < $chain_count} {incr index} {
    set bterm [$block findBTerm scan_in\[$index\]]
    if {$bterm eq "NULL"} {
      lappend problems "no port scan_in\[$index\]"
      continue
    }
    set links [next_links [$bterm getNet]]
    set length 0
    set roots {}
    set last ""
    set end ""
    while {1} {
      if {[llength $links] != 1} {
        lappend problems "chain $index splits or stops after [llength $on_chain] flops ([llength $links] links)"
        break
      }
      lassign [split [lindex $links 0] :] kind name
      if {$kind eq "port"} {
        set end $name
        break
      }
      set inst [$block findInst $name]
      if {[dict exists $on_chain $name]} {
        lappend problems "chain $index loops at $name"
        break
      }
      dict set on_chain $name $index
      dict set roots [clock_root $inst] 1
      set last $name
      incr length
      set links [next_links [[$inst findITerm QN] getNet]]
    }
    if {$end ne "scan_out\[$index\]"} {
      lappend problems "chain $index ends at '$end'"
    }
    if {[dict size $roots] != 1} {
      lappend problems "chain $index mixes clocks [dict keys $roots]"
    }
    if {[string match *sync_meta* $last]} {
      lappend problems "chain $index ends on the first stage $last"
    }
    lappend summary "[lindex [dict keys $roots] 0]:$length"
  }
  set off 0
  foreach inst [$block getInsts] {
    if {[is_flop $inst] && ![dict exists $on_chain [$inst getName]]} {
      incr off
    }
  }
  if {$off} {
    lappend problems "$off flops on no chain"
  }
  set plain 0
  foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
      incr plain
    }
  }
  if {$plain} {
    lappend problems "$plain flops without scan"
  }
  result chains [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 5] ", "] : "16 chains, each from scan_in to scan_out, one clock each: $summary"}]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
exit 0
