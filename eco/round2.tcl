# ============================================================================
# round2.tcl  sizing and delay cells, with an incremental route
# ============================================================================

source $::env(FLOW_ROOT)/flow/corners.tcl

source $::env(FLOW_ROOT)/flow/vt_swap.tcl
source $::env(FLOW_ROOT)/eco/common.tcl

set round eco_round2
set sdc_file $::env(FLOW_ROOT)/eco/alp_port_eco_func.sdc

load_stage eco_round1
add_rvt_masters
set ::clock_tree_built 1
read_constraints
relax_scan_enable
check_constraints

# The first round moves no wire, so the base's parasitics still hold
set block [ord::get_db_block]
foreach corner {SS FF} {
  read_spef -corner $corner $build/final.spef
}
report_corners start

puts [format "SLVT share at the start %.1f%%" [slvt_share]]
step_done load

# ----------------------------------------------------------------------------
# Worst endpoints at 1.0667 ns
# ----------------------------------------------------------------------------

write_paths_report $build/reports/${round}_paths.txt
step_done paths

# ----------------------------------------------------------------------------
# Clock tree kept
# ----------------------------------------------------------------------------

# Every clock net, and every cell that drives one (tree buffers, SRAM delay
# buffers, clock gates), is out of the repair's reach
set clock_nets {}
set clock_cells 0
foreach db_net [sta::find_all_clk_nets] {
  $db_net setDoNotTouch 1
  lappend clock_nets $db_net
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal] && ![[$iterm getInst] isDoNotTouch]} {
      [$iterm getInst] setDoNotTouch 1
      incr clock_cells
    }
  }
}
puts "[llength $clock_nets] clock nets and $clock_cells clock cells kept"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

remove_fillers

# Cells and the pins of each net before the round
set cells_before [cell_snapshot]

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  lsort $pins
}

set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [net_pins $net]
}

global_route -start_incremental

# Sizing and threshold swaps only. Cloning and pin swaps change the
# netlist's structure, and removing a buffer may take out a hold cell.
# Rebuffering is left out too, since with the incremental global route
# started it stopped the first run of this round with RSZ-0074 (no tree from
# the global routes of net _016530_); hold repair still adds delay cells.
set repair_options {-setup -setup_margin 5 -repair_tns 100 -max_utilization 70
  -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -skip_buffering}

# LVT first, with SLVT for what LVT leaves failing
proc repair_setup_by_sizing {} {
  set slvt [get_lib_cells */$::slvt_cells]
  set_dont_use $slvt
  repair_timing {*}$::repair_options
  puts [format "after LVT repair: setup %.1f ps" [worst_slack -max -corner SS]]
  if {[worst_slack -max -corner SS] < 0} {
    unset_dont_use $slvt
    apply_dont_use
    repair_timing {*}$::repair_options
    set_dont_use $slvt
  }
}
repair_setup_by_sizing
step_done repair_setup

repair_hold 5 {HB1xp67 HB2xp67}
report_corners repaired
step_done repair_hold

# The hold cells took setup at SS from +5.3 to -21.1 ps in the third run of
# this round, so setup is sized once more, as in the route stage
repair_setup_by_sizing
report_corners resized
step_done repair_setup_again

# ----------------------------------------------------------------------------
# Legal placement of new and resized cells
# ----------------------------------------------------------------------------

# Unchanged cells are locked, so that the legalizer moves only what repair
# added or resized and the routed wires of every other cell stay valid
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
puts "[llength $locked] unchanged cells locked"

cells_off_macros
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
step_done detailed_placement

# ----------------------------------------------------------------------------
# Touched instances
# ----------------------------------------------------------------------------

set changed_cells [report_touched $cells_before $build/reports/${round}_touched.txt]

# ----------------------------------------------------------------------------
# Wires of changed nets
# ----------------------------------------------------------------------------

# A net is rerouted when its pins changed or one of its cells changed. A
# clock net must be neither.
set changed_nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set changed_nets $name $net
  }
}
foreach inst $changed_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
set changed_clocks {}
foreach net $clock_nets {
  if {[dict exists $changed_nets [$net getName]]} {
    lappend changed_clocks [$net getName]
  }
}
if {[llength $changed_clocks]} {
  error "[llength $changed_clocks] clock nets changed, first [lrange $changed_clocks 0 4]"
}

proc destroy_wires {nets} {
  set destroyed 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
}
puts "[destroy_wires [dict values $changed_nets]] wires destroyed of [dict size $changed_nets] changed nets"

global_route -end_incremental -congestion_report_file $build/reports/${round}_congestion.rpt
step_done global_route

# ----------------------------------------------------------------------------
# Detailed route and fill
# ----------------------------------------------------------------------------

# The router can stop at a pin of an untouched net that has lost its access
# point beside a new cell (DRT-1231). That net's wire is destroyed as well and
# the route is run again.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {route_and_fill $round $round} message]
  set log [utl::teeStringEnd]
  if {!$failed} break
  if {$attempt == 5 || ![string match *DRT-1231* $message]} {
    error $message
  }
  set nets {}
  foreach {line inst_name pin_name} [regexp -all -inline {DRT-1231\] Pin (\S+)/(\S+) does not} $log] {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "DRT-1231 names $inst_name/$pin_name, which is not in the design"
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  if {![llength $nets]} {
    error "DRT-1231 without a pin that can be read from the log"
  }
  puts "attempt $attempt stopped on [join [lmap net $nets {$net getName}] {, }]: [destroy_wires $nets] wires destroyed"
}
write_def $build/$round.def
write_verilog $build/$round.v
write_abstract_lef -bloat_occupied_layers $build/$round.lef
step_done detailed_route

# ----------------------------------------------------------------------------
# Timing on the routed wires
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$round.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build/$round.spef
}
step_done extract

write_round_metrics $round
