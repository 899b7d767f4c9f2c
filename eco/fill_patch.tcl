# ============================================================================
# fill_patch.tcl  fill holding register patched into the routed base
# ============================================================================

source $::env(FLOW_ROOT)/flow/corners.tcl
source $::env(FLOW_ROOT)/flow/incremental.tcl
source $::env(FLOW_ROOT)/flow/clock_sinks.tcl
source $::env(FLOW_ROOT)/eco/fill_logic.tcl

set start_stage   $::env(FILL_START)
set reference     $::env(FILL_REFERENCE)
set endpoint_file $::env(FILL_ENDPOINTS)
set stage         fill_routed

load_stage $start_stage
add_rvt_masters
set ::clock_tree_built 1
read_constraints
relax_scan_enable
check_constraints
foreach corner {SS FF} {
  read_spef -corner $corner $build/$start_stage.spef
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
step_done load

# ----------------------------------------------------------------------------
# Clock arrivals of the base
# ----------------------------------------------------------------------------

# Every flop's clock arrival at SS, and each leaf net's flops, before any
# change
report_corners base
set flop_arrival [dict create]
set leaf_sinks   [dict create]
foreach inst [$block getInsts] {
  if {![is_flop $inst]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} continue
  dict lappend leaf_sinks [$net getName] $inst
  if {![catch {arrival_ps [$inst getName]/CLK SS} arrival]} {
    dict set flop_arrival [$inst getName] $arrival
  }
}
set leaf_arrival [dict create]
dict for {leaf sinks} $leaf_sinks {
  set arrivals {}
  foreach inst $sinks {
    if {[dict exists $flop_arrival [$inst getName]]} {
      lappend arrivals [dict get $flop_arrival [$inst getName]]
    }
  }
  if {[llength $arrivals] && ![is_gated [lindex $sinks 0]]} {
    dict set leaf_arrival $leaf [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
}
puts "[dict size $leaf_sinks] clock leaf nets, [dict size $leaf_arrival] of them ungated on clk"
step_done arrivals

# ----------------------------------------------------------------------------
# Endpoints and signatures
# ----------------------------------------------------------------------------

# The compare step lists each endpoint that differs, each register that only
# the reference holds (new) and each that only the database holds (removed)
set changed_endpoints {}
set new_registers {}
set old_registers {}
set file [open $endpoint_file]
foreach line [split [read $file] "\n"] {
  if {$line eq ""} continue
  lassign $line kind what name pin
  switch $kind {
    changed { lappend changed_endpoints [list $what $name $pin] }
    new     { lappend new_registers $name }
    removed { lappend old_registers $name }
  }
}
close $file
puts [format "endpoints: %d changed, %d registers new, %d removed" \
  [llength $changed_endpoints] [llength $new_registers] [llength $old_registers]]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

read_reference $reference
read_database
evaluate_side ref
evaluate_side db
step_done signatures

# Registers of each side by RTL name
foreach cell [array names ref_master] {
  if {[is_register_master $ref_master($cell)]} {
    set ref_register([register_name $cell]) $cell
  }
}
foreach cell [array names db_master] {
  if {[is_register_master $db_master($cell)]} {
    set db_register([plain_name [register_name $cell]]) $cell
  }
}

# Database nets by signature, and whether a net is driven by a hold cell
set db_by_signature [dict create]
foreach net [array names db_signature] {
  if {![balanced $db_signature($net)]} continue
  dict lappend db_by_signature [expr {$db_signature($net) & $signature_mask}] $net
}
puts "[dict size $db_by_signature] distinct balanced signatures in the database"
step_done index

# ----------------------------------------------------------------------------
# Snapshots and incremental route
# ----------------------------------------------------------------------------

# Fill is removed so that the new cells find free sites; it is placed again
# after the detailed route
remove_fillers
set cells_before [cell_snapshot]
set pins_before  [pin_snapshot]
global_route -start_incremental
step_done snapshot

# ----------------------------------------------------------------------------
# New registers
# ----------------------------------------------------------------------------

# Each takes the scan flop of its reference cell's drive and threshold, as
# in the scan stage, under the reference cell's name
set new_flops {}
foreach name $new_registers {
  set cell $ref_register($name)
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL|R)$} $ref_master($cell) -> drive vt]} {
    error "new register $cell is a $ref_master($cell), which has no scan flop here"
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] [db_name $cell]]
  set db_register($name) [db_name $cell]
  lappend new_flops $inst
}

# ----------------------------------------------------------------------------
# Logic
# ----------------------------------------------------------------------------

set patch_cells {}
set cell_count 0
set net_count 0
if {[$block findInst fill_1] ne "NULL"} {
  error "the database already holds a cell fill_1"
}

proc new_net {} {
  odb::dbNet_create $::block fill_net_[incr ::net_count]
}

proc new_cell {master} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] fill_[incr ::cell_count]]
  dict set ::cell_anchor $inst $::anchor
  lappend ::patch_cells $inst
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net]
    $iterm connect $net
  }
  return $net
}

# Of several database nets with one function, the one whose driver lies
# nearest the endpoint being served, and a hold cell's output last
proc best_candidate {names} {
  lassign $::anchor anchor_x anchor_y
  set best ""
  set best_cost 1e18
  foreach name $names {
    set net [$::block findNet $name]
    if {$net eq "NULL"} continue
    set driver [driver_iterm $net]
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] found x y
    set cost [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
    if {[string match HB* [[[$driver getInst] getMaster] getName]]} {
      set cost [expr {$cost + 1e12}]
    }
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  return $best
}

# A reference net found in the database by its signature, directly or
# through one new inverter
proc matched_net {ref_net} {
  global ref_signature signature_mask db_by_signature inverted
  if {![info exists ref_signature($ref_net)]} {
    return ""
  }
  set value [expr {$ref_signature($ref_net) & $signature_mask}]
  if {![balanced $value]} {
    return ""
  }
  if {[dict exists $db_by_signature $value]} {
    return [best_candidate [dict get $db_by_signature $value]]
  }
  set inverse [expr {~$value & $signature_mask}]
  if {![dict exists $db_by_signature $inverse]} {
    return ""
  }
  set source [best_candidate [dict get $db_by_signature $inverse]]
  if {$source eq ""} {
    return ""
  }
  if {![dict exists $inverted $source]} {
    set inverter [new_cell INVx1_ASAP7_75t_L]
    [$inverter findITerm A] connect $source
    set output [new_net]
    [$inverter findITerm Y] connect $output
    dict set inverted $source $output
    incr ::inverted_matches
  }
  dict get $inverted $source
}
set inverted [dict create]
set inverted_matches 0

# Synthesis puts a buffer on each alias of a net, and repair buffers the
# database as it needs, so a reference buffer is not copied
proc buffer_input {cell} {
  set master $::ref_master($cell)
  compile_master $master
  if {!$::is_buffer($master)} {
    return ""
  }
  ref_pin_net $cell [lindex $::input_order($master) 0]
}

# The database net of a reference net: a cut point by name, a net of the
# same function, or the reference cell copied with its inputs mapped in turn
proc map_net {ref_net} {
  global mapped ref_driver ref_master ref_pins db_register block
  if {[info exists mapped($ref_net)]} {
    return $mapped($ref_net)
  }
  if {![info exists ref_driver($ref_net)]} {
    error "reference net $ref_net has no driver"
  }
  lassign $ref_driver($ref_net) cell pin
  if {$cell eq ""} {
    set bterm [$block findBTerm $pin]
    if {$bterm eq "NULL"} {
      error "the database has no port $pin"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $pin]
      $bterm connect $net
    }
  } elseif {[is_register_master $ref_master($cell)]} {
    set net [pin_net [$block findInst $db_register([register_name $cell])] $pin]
  } elseif {[is_macro_master $ref_master($cell)] || [is_gate_master $ref_master($cell)]} {
    set inst [$block findInst [db_name $cell]]
    if {$inst eq "NULL"} {
      error "the database has no instance $cell"
    }
    set net [pin_net $inst $pin]
  } elseif {[buffer_input $cell] ne ""} {
    set net [map_net [buffer_input $cell]]
  } else {
    set net [matched_net $ref_net]
    if {$net eq ""} {
      set inst [new_cell $ref_master($cell)]
      set outputs [output_pins $ref_master($cell)]
      foreach {cell_pin cell_net} $ref_pins($cell) {
        if {$cell_pin in $outputs} {
          set output [new_net]
          [$inst findITerm $cell_pin] connect $output
          set mapped($cell_net) $output
        }
      }
      foreach {cell_pin cell_net} $ref_pins($cell) {
        if {$cell_pin ni $outputs} {
          [$inst findITerm $cell_pin] connect [map_net $cell_net]
        }
      }
      set net $mapped($ref_net)
    } else {
      incr ::matches
    }
  }
  set mapped($ref_net) $net
  return $net
}
set matches 0

# Each net left by a pin is kept with the reason, for the sweep
proc reconnect {iterm net reason} {
  set old [$iterm getNet]
  if {$old eq $net} return
  if {$old ne "NULL"} {
    lappend ::freed [list [$old getName] $reason]
    $iterm disconnect
  }
  $iterm connect $net
  incr ::reconnected
}
set freed {}
set reconnected 0

proc ref_pin_net {cell pin} {
  foreach {cell_pin net} $::ref_pins($cell) {
    if {$cell_pin eq $pin} {
      return $net
    }
  }
  error "reference cell $cell has no connection on $pin"
}

# A port takes the new function at the input of the repeaters ahead of it
proc port_input {name} {
  set bterm [$::block findBTerm $name]
  set iterm ""
  set net [$bterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [driver_iterm $net]
    if {$driver eq "" || ![is_repeater [$driver getInst]]} break
    set iterm [[$driver getInst] findITerm A]
    set net [$iterm getNet]
  }
  if {$iterm eq ""} {
    error "output port $name has no repeater to take its new function"
  }
  return $iterm
}

# Changed endpoints of the base first, then the new registers' inputs
set endpoint_xy {0 0}
set endpoint_count 0
foreach endpoint $changed_endpoints {
  lassign $endpoint what name pin
  switch $what {
    register {
      set ref_net [ref_pin_net $ref_register($name) $pin]
      set iterms [list [[$block findInst $db_register($name)] findITerm $pin]]
    }
    pin {
      set ref_net [ref_pin_net $name $pin]
      set inst [$block findInst [db_name $name]]
      if {$inst eq "NULL"} {
        error "the database has no instance $name"
      }
      set iterm [$inst findITerm $pin]
      set iterms [list $iterm]

      # Clock gate clones of the tree share their gate's enable net, and
      # take its new function with it
      set old [$iterm getNet]
      if {$old ne "NULL" && [is_gate_master $ref_master($name)]} {
        foreach sibling [$old getITerms] {
          set sibling_inst [$sibling getInst]
          if {$sibling ne $iterm && [[$sibling getMTerm] getName] eq $pin &&
              [is_gate [$sibling getInst]] && ![info exists ref_master([plain_name [$sibling_inst getName]])]} {
            lappend iterms $sibling
          }
        }
      }
    }
    port {
      set ref_net $name
      set iterms [list [port_input $name]]
    }
  }
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set anchor [list $x $y]
  lassign $endpoint_xy sum_x sum_y
  set endpoint_xy [list [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
  incr endpoint_count
  set net [map_net $ref_net]
  foreach iterm $iterms {
    reconnect $iterm $net "$name/$pin takes new logic"
  }
}

# New registers are served from the centre of the changed endpoints, where
# they will be placed
if {$endpoint_count} {
  lassign $endpoint_xy sum_x sum_y
  set anchor [list [expr {$sum_x / $endpoint_count}] [expr {$sum_y / $endpoint_count}]]
} else {
  lassign [[$block getCoreArea] ll] core_x core_y
  set anchor [list $core_x $core_y]
}
foreach inst $new_flops {
  dict set cell_anchor $inst $anchor
  set name [plain_name [register_name [$inst getName]]]
  reconnect [$inst findITerm D] [map_net [ref_pin_net $ref_register($name) D]] ""
}
puts [format "patch: %d cells and %d nets made, %d nets found by function (%d through a new inverter), %d pins reconnected" \
  $cell_count $net_count $matches $inverted_matches $reconnected]
step_done logic

# ----------------------------------------------------------------------------
# Removed registers
# ----------------------------------------------------------------------------

# SI pins and scan output repeaters that a net reaches through repeaters
proc scan_successors {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[is_repeater $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        if {[llength [$output getBTerms]]} {
          lappend found $iterm
        } else {
          lappend nets $output
        }
      }
    }
  }
  return $found
}

set gone [dict create]

# A removed register leaves its chain: what its output fed takes its scan input
set removed {}
foreach name $old_registers {
  set inst [$block findInst $db_register($name)]
  set scan_in [[$inst findITerm SI] getNet]
  foreach iterm [scan_successors [[$inst findITerm QN] getNet]] {
    reconnect $iterm $scan_in "scan chain closed past removed register $name"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend freed [list [$net getName] "input of removed register $name"]
    }
  }
  lappend removed [list [$inst getName] [[$inst getMaster] getName] "register that 1.1 no longer has"]
  dict set gone $inst 1
  odb::dbInst_destroy $inst
}

# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------

# A cell all of whose outputs drive nothing goes, and its inputs' nets are
# looked at in turn. Registers, clock gates and SRAMs stay.
while {[llength $freed]} {
  set freed [lassign $freed entry]
  lassign $entry name reason
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set driver ""
  set loaded 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      set loaded 1
    }
  }
  if {$loaded} continue
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} continue
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set output [$iterm getNet]
    foreach load [$output getITerms] {
      if {![$load isOutputSignal]} {
        set loaded 1
      }
    }
    if {[llength [$output getBTerms]]} {
      set loaded 1
    }
    lappend outputs $output
  }
  if {$loaded} continue
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {[$iterm isInputSignal] && $input ne "NULL" && ![$input isSpecial]} {
      lappend freed [list [$input getName] $reason]
    }
  }
  lappend removed [list [$inst getName] [$master getName] "no load once $reason"]
  odb::dbInst_destroy $inst
  foreach output $outputs {
    odb::dbNet_destroy $output
  }
}

set file [open $build/reports/fill_removed.txt w]
puts $file [format "%-40s %-24s %s" cell master reason]
foreach entry $removed {
  puts $file [format "%-40s %-24s %s" {*}[string map {\\ {}} $entry]]
}
close $file
puts "[llength $removed] cells removed, listed in $build/reports/fill_removed.txt"

# A net left with loads and no driver means an endpoint that the compare
# did not list, such as logic still reading a removed register
set undriven {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getBTerms]]} continue
  set iterms [$net getITerms]
  if {[llength $iterms] && [driver_iterm $net] eq ""} {
    lappend undriven [$net getName]
  }
}
if {[llength $undriven]} {
  error "[llength $undriven] nets have loads and no driver, first [lrange $undriven 0 4]"
}
step_done sweep

# ----------------------------------------------------------------------------
# Base loads kept apart
# ----------------------------------------------------------------------------

# A base net that now also feeds new cells hands them to a new buffer, so
# that repair can buffer and size the new side while the base cells on the
# net and the net itself stay out of its reach. The repair refuses to
# buffer a net ahead of a pin that it must not touch (RSZ-3006).
proc is_base_logic {inst} {
  set master [[$inst getMaster] getName]
  expr {[dict exists $::cells_before [$inst getName]] && ![is_register_master $master] &&
        ![is_gate_master $master] && ![is_macro_master $master]}
}
set isolated 0
set looked [dict create]
foreach inst [concat $patch_cells $new_flops] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $looked $net]} continue
    dict set looked $net 1
    set base_loads 0
    set new_loads {}
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      if {![dict exists $cells_before [[$load getInst] getName]]} {
        lappend new_loads $load
      } elseif {[is_base_logic [$load getInst]]} {
        incr base_loads
      }
    }
    if {!$base_loads || ![llength $new_loads]} continue
    set buffer [new_cell BUFx2_ASAP7_75t_L]
    lassign [[lindex $new_loads 0] getAvgXY] found x y
    dict set cell_anchor $buffer [list $x $y]
    set output [new_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach load $new_loads {
      $load disconnect
      $load connect $output
    }
    incr isolated
  }
}
puts "$isolated base nets hand their new loads to a buffer"

# ----------------------------------------------------------------------------
# Places of new cells
# ----------------------------------------------------------------------------

# Each new cell starts at the endpoint that its cone serves and moves to the
# weighted mean of the other pins of its nets, a net of n pins weighing
# 1/(n-1), until the places settle. Cells of the base stay where they are.
set movable [concat $patch_cells $new_flops]
set is_movable [dict create]
foreach inst $movable {
  dict set is_movable $inst 1
  dict set position $inst [dict get $cell_anchor $inst]
}

set net_pins [dict create]
set net_fixed [dict create]
foreach inst $movable {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict lappend net_pins $net $inst
  }
}
dict for {net members} $net_pins {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[dict exists $is_movable [$iterm getInst]]} continue
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  dict set net_fixed $net [list $sum_x $sum_y [expr {$count + [llength $members]}]]
}

for {set pass 0} {$pass < 60} {incr pass} {
  set net_sum [dict create]
  dict for {net members} $net_pins {
    lassign [dict get $net_fixed $net] sum_x sum_y count
    foreach inst $members {
      lassign [dict get $position $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    dict set net_sum $net [list $sum_x $sum_y $count]
  }
  set next [dict create]
  foreach inst $movable {
    lassign [dict get $position $inst] own_x own_y
    set weight 0.0
    set mean_x 0.0
    set mean_y 0.0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![dict exists $net_sum $net]} continue
      lassign [dict get $net_sum $net] sum_x sum_y count
      if {$count < 2} continue
      set share [expr {1.0 / ($count - 1)}]
      set mean_x [expr {$mean_x + $share * ($sum_x - $own_x) / ($count - 1)}]
      set mean_y [expr {$mean_y + $share * ($sum_y - $own_y) / ($count - 1)}]
      set weight [expr {$weight + $share}]
    }
    if {$weight > 0} {
      dict set next $inst [list [expr {$mean_x / $weight}] [expr {$mean_y / $weight}]]
    } else {
      dict set next $inst [list $own_x $own_y]
    }
  }
  set position $next
}

# The relaxed places crowd the SRAM pins, so each new cell then takes the
# nearest 4 um bin that still has room, filled to 62% of its area with the
# base's cells counted and the macros' halos left out. The legalizer then
# only has to fit cells into sites near where they stand. 62% is the global
# placer's target density for the base; at 80% the new flops stood in a
# block of 20 by 72 um that global routing could not clear even with every
# signal wire free (39,848 overflow).
set bin_share 0.62
set bin [expr {4 * $dbu}]
set core [$block getCoreArea]
set columns [expr {([$core xMax] - [$core xMin]) / $bin}]
set rows [expr {([$core yMax] - [$core yMin]) / $bin}]
set room [dict create]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    dict set room $column,$row [expr {$bin_share * $bin * $bin}]
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $is_movable $inst] || [$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {[[$inst getMaster] isBlock] && $halo ne "NULL"} {
    set x1 [expr {[$box xMin] - [$halo xMin]}]
    set y1 [expr {[$box yMin] - [$halo yMin]}]
    set x2 [expr {[$box xMax] + [$halo xMax]}]
    set y2 [expr {[$box yMax] + [$halo yMax]}]
    for {set column [expr {max(0, ($x1 - [$core xMin]) / $bin)}]} {$column <= min($columns - 1, ($x2 - [$core xMin]) / $bin)} {incr column} {
      for {set row [expr {max(0, ($y1 - [$core yMin]) / $bin)}]} {$row <= min($rows - 1, ($y2 - [$core yMin]) / $bin)} {incr row} {
        dict set room $column,$row 0
      }
    }
    continue
  }
  set key "[expr {([$box xMin] - [$core xMin]) / $bin}],[expr {([$box yMin] - [$core yMin]) / $bin}]"
  if {[dict exists $room $key]} {
    dict set room $key [expr {[dict get $room $key] - double([$box getDX]) * [$box getDY]}]
  }
}

# Bins on the square ring at a given distance from a bin
proc ring_bins {column row ring} {
  if {!$ring} {
    return [list $column $row]
  }
  set bins {}
  for {set offset [expr {-$ring}]} {$offset <= $ring} {incr offset} {
    lappend bins [expr {$column + $offset}] [expr {$row - $ring}] [expr {$column + $offset}] [expr {$row + $ring}]
  }
  for {set offset [expr {1 - $ring}]} {$offset < $ring} {incr offset} {
    lappend bins [expr {$column - $ring}] [expr {$row + $offset}] [expr {$column + $ring}] [expr {$row + $offset}]
  }
  return $bins
}

set spread 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $movable] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  lassign [dict get $position $inst] x y
  set home_column [expr {max(0, min($columns - 1, int(($x - [$core xMin]) / $bin)))}]
  set home_row [expr {max(0, min($rows - 1, int(($y - [$core yMin]) / $bin)))}]
  set found ""
  for {set ring 0} {$ring < max($columns, $rows) && $found eq ""} {incr ring} {
    set best_distance 1e18
    foreach {column row} [ring_bins $home_column $home_row $ring] {
      if {![dict exists $room $column,$row] || [dict get $room $column,$row] < $area} continue
      set distance [expr {abs($column - $home_column) + abs($row - $home_row)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set found [list $column $row]
      }
    }
  }
  if {$found eq ""} {
    error "no room for new cell [$inst getName]"
  }
  lassign $found column row
  dict set room $column,$row [expr {[dict get $room $column,$row] - $area}]
  if {$column != $home_column || $row != $home_row} {
    incr spread
  }
  set x [expr {[$core xMin] + $column * $bin + $bin / 2 - [$master getWidth] / 2}]
  set y [expr {[$core yMin] + $row * $bin + $bin / 2 - [$master getHeight] / 2}]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
puts "$spread of [llength $movable] new cells moved off crowded bins"
step_done places

# ----------------------------------------------------------------------------
# Clock leaves of new flops
# ----------------------------------------------------------------------------

# Existing flops in a 10 um grid, for searches by distance
set grid_step [expr {10 * $dbu}]
proc grid_key {x y} {
  return "[expr {int($x / $::grid_step)}],[expr {int($y / $::grid_step)}]"
}
set flop_grid [dict create]
dict for {leaf sinks} $leaf_sinks {
  foreach inst $sinks {
    if {[dict exists $gone $inst]} continue
    lassign [[$inst findITerm CLK] getAvgXY] found x y
    dict lappend flop_grid [grid_key $x $y] [list $x $y $inst $leaf]
  }
}

# Flops of the grid within a distance of a point, nearest first
proc flops_near {x y reach} {
  set rings [expr {int(ceil($reach / double($::grid_step)))}]
  set gx [expr {int($x / $::grid_step)}]
  set gy [expr {int($y / $::grid_step)}]
  set found {}
  for {set i [expr {$gx - $rings}]} {$i <= $gx + $rings} {incr i} {
    for {set j [expr {$gy - $rings}]} {$j <= $gy + $rings} {incr j} {
      if {![dict exists $::flop_grid "$i,$j"]} continue
      foreach entry [dict get $::flop_grid "$i,$j"] {
        lassign $entry fx fy inst leaf
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance <= $reach} {
          lappend found [list $distance $inst $leaf]
        }
      }
    }
  }
  lsort -real -index 0 $found
}

# Registers within a few cells of logic of a reference register, through its
# D input and its output
proc ref_neighbours {cell depth} {
  global ref_master ref_pins ref_driver ref_loads
  set found {}
  set nets [list [ref_pin_net $cell D]]
  set seen [dict create]
  for {set level 0} {$level < $depth && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen $net] || ![info exists ref_driver($net)]} continue
      dict set seen $net 1
      set driver [lindex $ref_driver($net) 0]
      if {$driver eq ""} continue
      if {[is_register_master $ref_master($driver)]} {
        lappend found $driver
      } elseif {![is_macro_master $ref_master($driver)] && ![is_gate_master $ref_master($driver)]} {
        foreach {pin input} $ref_pins($driver) {
          if {$pin ni [output_pins $ref_master($driver)]} {
            lappend next $input
          }
        }
      }
    }
    set nets $next
  }
  set nets [list [ref_pin_net $cell QN]]
  for {set level 0} {$level < $depth && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      if {![info exists ref_loads($net)]} continue
      foreach load $ref_loads($net) {
        set load_cell [lindex $load 0]
        if {$load_cell eq "" || [is_macro_master $ref_master($load_cell)] ||
            [is_gate_master $ref_master($load_cell)]} continue
        if {[is_register_master $ref_master($load_cell)]} {
          lappend found $load_cell
        } else {
          foreach {pin output} $ref_pins($load_cell) {
            if {$pin in [output_pins $ref_master($load_cell)]} {
              lappend next $output
            }
          }
        }
      }
    }
    set nets $next
  }
  lsort -unique $found
}

# Each new flop takes the nearest leaf net whose flops' mean arrival lies
# within a tolerance of its neighbours' mean, widening the search step by
# step. A leaf takes new flops up to a quarter of its own, at least two, so
# that its delay moves little.
set leaf_new [dict create]
set clock_choice [dict create]
foreach inst $new_flops {
  set cell [plain_name [$inst getName]]
  set clock_driver [lindex $ref_driver([ref_pin_net $cell CLK]) 0]
  if {$clock_driver ne "" || [lindex $ref_driver([ref_pin_net $cell CLK]) 1] ne "clk"} {
    error "new register $cell is not clocked by the clk port alone, which this stage does not place"
  }
  set arrivals {}
  foreach neighbour [ref_neighbours $cell 4] {
    set name [db_name $neighbour]
    if {[dict exists $flop_arrival $name]} {
      lappend arrivals [dict get $flop_arrival $name]
    }
  }
  lassign [dict get $position $inst] x y
  if {![llength $arrivals]} {
    foreach entry [flops_near $x $y [expr {20 * $dbu}]] {
      set name [[lindex $entry 1] getName]
      if {[dict exists $flop_arrival $name]} {
        lappend arrivals [dict get $flop_arrival $name]
      }
    }
  }
  set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

  set chosen ""
  foreach {tolerance reach} {10 30 20 60 40 120 1000 400} {
    foreach entry [flops_near $x $y [expr {$reach * $dbu}]] {
      lassign $entry distance sink leaf
      if {![dict exists $leaf_arrival $leaf]} continue
      set sinks [llength [dict get $leaf_sinks $leaf]]
      set room [expr {max(2, int(ceil($sinks / 4.0)))}]
      if {[dict exists $leaf_new $leaf] && [dict get $leaf_new $leaf] >= $room} continue
      if {abs([dict get $leaf_arrival $leaf] - $target) > $tolerance} continue
      set chosen $leaf
      break
    }
    if {$chosen ne ""} break
  }
  if {$chosen eq ""} {
    error "no clock leaf for new register $cell"
  }
  [$inst findITerm CLK] connect [$block findNet $chosen]
  dict incr leaf_new $chosen
  dict set clock_choice $inst [list $chosen [dict get $leaf_arrival $chosen] $target [expr {$distance / double($dbu)}]]
}

set file [open $build/reports/fill_clock_leaves.txt w]
puts $file [format "%-48s %-28s %8s %8s %6s" flop leaf leaf_ps target_ps um]
dict for {inst choice} $clock_choice {
  puts $file [format "%-48s %-28s %8.1f %8.1f %6.1f" [plain_name [$inst getName]] {*}$choice]
}
close $file
puts "[llength $new_flops] new flops on [dict size $leaf_new] leaf nets"
step_done clock

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Chains traced from their scan inputs, through the hold cells on the links
set chain_of [dict create]
set chain_length [dict create]
set predecessor [dict create]
for {set index 0} {[$block findBTerm scan_in\[$index\]] ne "NULL"} {incr index} {
  set net [[$block findBTerm scan_in\[$index\]] getNet]
  set previous ""
  set length 0
  while {$net ne "NULL"} {
    set next ""
    foreach iterm [scan_successors $net] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} break
    dict set chain_of $next $index
    dict set predecessor $next $previous
    incr length
    set previous $next
    set net [[$next findITerm QN] getNet]
  }
  dict set chain_length $index $length
}
puts "[dict size $chain_length] chains of [dict size $chain_of] flops traced"

# Each new flop joins the chain of the nearest clk flop, ahead of that flop,
# which takes at most 16 new flops. A chain grows by at most a quarter, so
# that no chain sets the shift time alone. A flop whose predecessor is the
# first stage of a synchronizer keeps its place, since the two stages must
# follow each other.
set insert_before [dict create]
set chain_room [dict create]
dict for {index length} $chain_length {
  dict set chain_room $index [expr {int(ceil($length / 4.0))}]
}
foreach inst $new_flops {
  lassign [dict get $position $inst] x y
  set chosen ""
  foreach reach {20 60 200 1000} {
    foreach entry [flops_near $x $y [expr {$reach * $dbu}]] {
      set sink [lindex $entry 1]
      if {![dict exists $chain_of $sink] || ![dict exists $flop_arrival [$sink getName]]} continue
      set before [dict get $predecessor $sink]
      if {$before ne "" && [string match *sync_meta* [$before getName]]} continue
      if {[dict exists $insert_before $sink] && [llength [dict get $insert_before $sink]] >= 16} continue
      if {[dict get $chain_room [dict get $chain_of $sink]] < 1} continue
      set chosen $sink
      break
    }
    if {$chosen ne ""} break
  }
  if {$chosen eq ""} {
    error "no scan chain near new register [$inst getName]"
  }
  dict lappend insert_before $chosen $inst
  dict incr chain_room [dict get $chain_of $chosen] -1
}

# The new flops ahead of one chain flop are linked nearest first, starting
# from the flop before it
set chain_added [dict create]
dict for {sink group} $insert_before {
  set before [dict get $predecessor $sink]
  if {$before eq ""} {
    lassign [[$sink findITerm SI] getAvgXY] found x y
  } else {
    lassign [[$before findITerm QN] getAvgXY] found x y
  }
  set ordered {}
  while {[llength $group]} {
    set best 0
    set best_distance 1e18
    for {set index 0} {$index < [llength $group]} {incr index} {
      lassign [dict get $position [lindex $group $index]] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set flop [lindex $group $best]
    set group [lreplace $group $best $best]
    lappend ordered $flop
    lassign [dict get $position $flop] x y
  }
  set scan_in [$sink findITerm SI]
  set link [$scan_in getNet]
  $scan_in disconnect
  foreach flop $ordered {
    [$flop findITerm SI] connect $link
    set link [pin_net $flop QN]
  }
  $scan_in connect $link
  dict incr chain_added [dict get $chain_of $sink] [llength $ordered]
}
dict for {index added} $chain_added {
  puts [format "chain %2d: %5d flops, %4d new" $index [dict get $chain_length $index] $added]
}

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# New flops in groups of at most 16 within a 20 um square, as the leaves of
# the enable tree, each group on a buffer of the leaf master, driven from
# the net above the nearest flop's enable leaf
set groups [dict create]
foreach inst $new_flops {
  lassign [dict get $position $inst] x y
  dict lappend groups "[expr {int($x / (20 * $dbu))}],[expr {int($y / (20 * $dbu))}]" $inst
}
set enable_buffers 0
dict for {key members} $groups {
  for {set start 0} {$start < [llength $members]} {incr start 16} {
    set group [lrange $members $start [expr {$start + 15}]]
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $group {
      lassign [dict get $position $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {int($sum_x / [llength $group])}]
    set y [expr {int($sum_y / [llength $group])}]
    set leaf ""
    foreach entry [flops_near $x $y [expr {200 * $dbu}]] {
      set net [[[lindex $entry 1] findITerm SE] getNet]
      if {$net ne "NULL"} {
        set leaf $net
        break
      }
    }
    if {$leaf eq ""} {
      error "no scan enable leaf near [[lindex $group 0] getName]"
    }
    set driver [driver_iterm $leaf]
    if {$driver eq "" || ![is_repeater [$driver getInst]]} {
      error "scan enable leaf [$leaf getName] has no buffer to copy"
    }
    set buffer [odb::dbInst_create $block [[$driver getInst] getMaster] fill_scan_enable_buf_[incr enable_buffers]]
    [$buffer findITerm A] connect [[[$driver getInst] findITerm A] getNet]
    set output [odb::dbNet_create $block fill_scan_enable_$enable_buffers]
    [$buffer findITerm Y] connect $output
    foreach inst $group {
      [$inst findITerm SE] connect $output
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}
puts "$enable_buffers scan enable buffers for [llength $new_flops] new flops"
step_done scan

# ----------------------------------------------------------------------------
# Patched checkpoint
# ----------------------------------------------------------------------------

# With FILL_STOP=patched the stage ends at the patched netlist and database,
# before anything is legalized or repaired, and make holds that netlist to
# the reference in a Yosys session of its own
if {[info exists ::env(FILL_STOP)] && $::env(FILL_STOP) eq "patched"} {
  write_verilog $build/fill_patched.v
  save_stage fill_patched
  step_done patched
  exit
}

# ----------------------------------------------------------------------------
# Timing of the changed logic
# ----------------------------------------------------------------------------

# Endpoints that the patch made or changed, and those that new flops feed
set changed_pins {}
foreach inst $new_flops {
  lappend changed_pins [get_pins [$inst getName]/D]
}
foreach endpoint $changed_endpoints {
  lassign $endpoint what name pin
  if {$what eq "register"} {
    lappend changed_pins [get_pins $db_register($name)/$pin]
  } elseif {$what eq "pin"} {
    lappend changed_pins [get_pins [db_name $name]/$pin]
  }
}

set file [open $build/reports/fill_endpoint_pins.txt w]
puts $file [join [lmap pin $changed_pins {get_full_name $pin}] "\n"]
close $file
file delete $build/reports/fill_timing.txt

# ----------------------------------------------------------------------------
# Repair of the changed logic
# ----------------------------------------------------------------------------

# Legal places first, so that the estimate sees real distances
place_changed_cells $cells_before
step_done first_placement

# Base cells, and base nets that the patch did not change, are out of the
# repair's reach, and so are every clock net and every changed net that
# still loads a base logic cell. Registers, clock gates and SRAMs stay open,
# since the repair never resizes them and hold repair buffers ahead of them.
set open_nets [changed_nets $pins_before [changed_cells $cells_before]]
foreach net [sta::find_all_clk_nets] {
  dict unset open_nets [$net getName]
}
dict for {name net} $open_nets {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [is_base_logic [$iterm getInst]]} {
      dict unset open_nets $name
      break
    }
  }
}
set kept_cells {}
foreach inst [$block getInsts] {
  if {[is_base_logic $inst] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend kept_cells $inst
  }
}
set kept_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $open_nets [$net getName]] || [$net isDoNotTouch]} continue
  $net setDoNotTouch 1
  lappend kept_nets $net
}
puts "[llength $kept_cells] cells and [llength $kept_nets] nets kept, [dict size $open_nets] nets open to repair"

# Placement estimates for every net, then the base's extracted parasitics
# again for each net that the patch left as it was, so that the clock tree
# and the unchanged wires keep their routed figures
set changed_names [changed_nets $pins_before [changed_cells $cells_before]]
set input [open $build/$start_stage.spef]
set output [open $build/fill_unchanged.spef w]
set names [dict create]
set skip 0
set dropped 0
while {[gets $input line] >= 0} {
  if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
    dict set names *$index $name
  } elseif {[regexp {^\*D_NET (\S+)} $line -> key]} {
    set name [expr {[dict exists $names $key] ? [dict get $names $key] : $key}]
    set skip [dict exists $changed_names $name]
    incr dropped $skip
  }
  if {!$skip} {
    puts $output $line
  }
  if {$skip && [string match {\*END*} $line]} {
    set skip 0
  }
}
close $input
close $output
puts "$dropped changed nets left to the estimate"

# Setup repair in LVT, then with SLVT for what LVT leaves, as in the flow.
# Pin swaps, clones and buffer removal would rewire or remove base cells
# that load the changed nets, and are left out.
proc repair_setup_changed {} {
  set options {-setup -setup_margin 0 -repair_tns 100 -max_utilization 70
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal}
  set slvt [get_lib_cells */$::slvt_cells]
  set_dont_use $slvt
  repair_timing {*}$options
  if {[lindex [changed_slack max SS] 0] < 0} {
    unset_dont_use $slvt
    apply_dont_use
    repair_timing {*}$options
    set_dont_use $slvt
  }
}

estimate_parasitics -placement
foreach corner {SS FF} {
  read_spef -corner $corner $build/fill_unchanged.spef
}
report_changed placed
report_changed_paths $build/reports/fill_paths_placed.txt
step_done estimate

unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
report_changed design_repair
step_done repair_design

repair_setup_changed
report_changed setup_repair
step_done repair_setup

repair_hold 5 {HB1xp67 HB2xp67}
report_changed hold_repair
step_done repair_hold

# Hold cells on shared nets can cost setup, as in the route stage
repair_setup_changed
report_changed repaired
report_changed_paths $build/reports/fill_paths_repaired.txt
step_done repair_setup_again

foreach inst $kept_cells {
  $inst setDoNotTouch 0
}
foreach net $kept_nets {
  $net setDoNotTouch 0
}

place_changed_cells $cells_before
step_done detailed_placement

# Every base cell that is gone must be one that the sweep removed
set swept [dict create]
foreach entry $removed {
  dict set swept [lindex $entry 0] 1
}
set lost {}
foreach name [dict keys $cells_before] {
  if {[$block findInst $name] eq "NULL" && ![dict exists $swept $name]} {
    lappend lost $name
  }
}
if {[llength $lost]} {
  error "[llength $lost] base cells were removed by repair, first [lrange $lost 0 4]"
}

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------

set changed [changed_cells $cells_before]
set nets [changed_nets $pins_before $changed]
puts "[llength $changed] cells changed, [destroy_wires [dict values $nets]] wires destroyed of [dict size $nets] changed nets"

# With FILL_STOP=placed the stage ends at the repaired and legal placement,
# with the changed nets unrouted, for a route in a session of its own
if {[info exists ::env(FILL_STOP)] && $::env(FILL_STOP) eq "placed"} {
  write_verilog $build/fill_placed.v
  save_stage fill_placed
  step_done placed
  exit
}
global_route -end_incremental -congestion_report_file $build/reports/fill_congestion.rpt
step_done global_route

route_changed fill $stage
step_done detailed_route
