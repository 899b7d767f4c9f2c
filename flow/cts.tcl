# ============================================================================
# cts.tcl  clock trees, SRAM clock taps, setup and hold repair
# ============================================================================

source $::env(FLOW_ROOT)/flow/corners.tcl

load_stage placed
read_constraints
relax_scan_enable
check_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would put the twelve macros on a tree of their own. They
# are taken off here and tapped from the register tree below.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "[$inst getName] has no clock"
  }
  dict set macro_clocks [$inst getName] [$net getName]
  $iterm disconnect
}
puts "[dict size $macro_clocks] SRAM clock pins taken off [lsort -unique [dict values $macro_clocks]]"

# ----------------------------------------------------------------------------
# Clock gate clones
# ----------------------------------------------------------------------------

# A tracker entry's gate feeds up to 99 flops spread over the tracker, and a
# tree below each gate adds two buffer levels to the gated flops. Each gate
# is cloned instead, one clone for each placement cluster of at most
# gate_fanout flops within gate_span of each other (half perimeter), so that
# the gates sit at the leaf level of one tree. Clusters chosen by count
# alone stretched far enough for 168 ps of clock pin slew at TT (run 14).
set gate_fanout 10
set gate_span   [expr {20.0 * $dbu}]
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]

# Halves along the longer side of the bounding box until each group is small
proc split_sinks {sinks limit} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [$sink getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] == 1 || ([llength $sinks] <= $limit && $width + $height <= $::gate_span)} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set keyed {}
  foreach sink $sinks {
    lappend keyed [list [lindex [$sink getAvgXY] $axis] $sink]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  set groups [expr {max(2, int(ceil([llength $sinks] / double($limit))))}]
  set first [expr {int(ceil($groups / 2.0)) * [llength $sinks] / $groups}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$first - 1}]] $limit] \
                 [split_sinks [lrange $sorted $first end] $limit]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set clones 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks $iterm
    }
  }
  $gate swapMaster $gate_master

  set index 0
  foreach group [split_sinks $sinks $gate_fanout] {
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign [$sink getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    if {$index == 0} {
      set clone $gate
    } else {
      set clone [odb::dbInst_create $block $gate_master [$gate getName]_clone$index]
      set clone_net [odb::dbNet_create $block [$gated_net getName]_clone$index]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$clone findITerm GCLK] connect $clone_net
      foreach sink $group {
        $sink disconnect
        $sink connect $clone_net
      }
      incr clones
    }
    $clone setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $clone setPlacementStatus PLACED
    incr index
  }
}
puts "[llength $gates] clock gates, $clones clones"
detailed_placement
global_connect

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------

# Clock wire is estimated on M5 (19 ohm/um), near the routed figure; the
# platform's default of 51 ohm/um overstates the insertion
set_wire_rc -clock -layer M5

# SLVT buffers take about 50 ps off the insertion delay for some 1,200 cells.
# Only the two port nets are named, so that the gate clones drive their flops
# directly and join the tree as leaves, on a branch of their own that the
# tree builder balances against the register branch.
set clock_buffers {BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}

clock_tree_synthesis \
  -clk_nets {clk apb_pclk} \
  -buf_list $clock_buffers \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -sink_clustering_enable \
  -distance_between_buffers 60 \
  -repair_clock_nets \
  -apply_ndr none

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tree buffers pulled to their loads
# ----------------------------------------------------------------------------

# The tree builder leaves some buffers at the branch points of its H-tree, up
# to 110 um from the loads that they drive, and the wire of such a net made
# the latest 10% of the flops (92 ps from one BUFx16f to its leaves). A
# buffer more than 15 um from the centre of its loads is moved 60% of the way
# from its driver to that centre, since a long wire costs far less ahead of
# one buffer input than ahead of a dozen.
set pull_limit [expr {15.0 * $dbu}]
set pull_share 0.6
for {set pass 0} {$pass < 2} {incr pass} {
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue

    set sum_x 0
    set sum_y 0
    set loads 0
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      incr loads
    }
    if {!$loads} continue
    set centre_x [expr {$sum_x / $loads}]
    set centre_y [expr {$sum_y / $loads}]

    set driver_x $centre_x
    set driver_y $centre_y
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found driver_x driver_y
      }
    }
    lassign [$inst getLocation] x y
    if {abs($x - $centre_x) + abs($y - $centre_y) < $pull_limit} continue
    $inst setLocation \
      [expr {int($driver_x + $pull_share * ($centre_x - $driver_x))}] \
      [expr {int($driver_y + $pull_share * ($centre_y - $driver_y))}]
    incr moved
  }
  puts "pass $pass: $moved tree buffers pulled to their loads"
}

# Macros with the halos that the floorplan gave them, where no tree cell can stay
set macro_keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  lappend macro_keepouts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}
proc macro_under {x y} {
  foreach box $::macro_keepouts {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return $box
    }
  }
  return {}
}

# Tree cells over a macro, left there by the tree builder or pulled there,
# go just past the nearest side of its halo, since the legalizer's window
# (27 um) does not reach out from the middle of a bank (one repeater stopped
# legalization in the second full pass)
set lifted 0
set step [expr {round(1.0 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
  lassign [$inst getLocation] x y
  set box [macro_under $x $y]
  if {![llength $box]} continue
  lassign $box x1 y1 x2 y2
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set moves [list \
    [list [expr {$x - $x1}] [expr {$x1 - $width - $step}] $y] \
    [list [expr {$x2 - $x}] [expr {$x2 + $step}] $y] \
    [list [expr {$y - $y1}] $x [expr {$y1 - $height - $step}]] \
    [list [expr {$y2 - $y}] $x [expr {$y2 + $step}]]]
  lassign [lindex [lsort -integer -index 0 $moves] 0] distance new_x new_y
  $inst setLocation $new_x $new_y
  incr lifted
}
puts "$lifted tree cells moved off the macros"
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Gate clone delay
# ----------------------------------------------------------------------------

# Mean clock arrival of the rising edge at a pin, in ps, at one corner
proc arrival_ps {pin corner} {
  set vertex [lindex [[sta::find_pin $pin] vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $found clk $corner]} {
    error "no clk arrival at $pin in $corner"
  }
  expr {1e12 * [dict get $found clk $corner]}
}

proc load_insts {net} {
  set insts {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend insts [$iterm getInst]
    }
  }
  return $insts
}

proc is_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

# Mean clock arrival of some flops at SS
proc mean_arrival_ps {flops} {
  set sum 0.0
  foreach flop $flops {
    set sum [expr {$sum + [arrival_ps [$flop getName]/CLK SS]}]
  }
  expr {$sum / [llength $flops]}
}

proc gated_mean_ps {gate} {
  mean_arrival_ps [load_insts [[$gate findITerm GCLK] getNet]]
}

# The tree builder puts the gate clones on a tree of their own, as it does
# macros, and balances it against the register tree only coarsely: their
# flops came 39 ps before the ungated ones on average and up to 71 ps (run
# 18), which every path from the register branch into a gated flop lost, as
# did every gate enable. Each clone gets one LVT BUFx2 (about 20 ps at SS)
# ahead of its clock pin for each 20 ps by which its flops lead the mean of
# the ungated flops. Moving clones onto the register tree's leaf nets instead
# slowed those nets by up to 38 ps, since a gate's clock pin loads as much as
# five flops, and building one tree for gates and flops together
# (-no_insertion_delay) left the gated flops 34 ps late on average and up
# to 104 ps.
set core_clock [[$block findBTerm clk] getNet]
set ungated_flops {}
set gate_clones {}
set pending [list $core_clock]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach inst [load_insts $net] {
    if {[is_gate $inst]} {
      lappend gate_clones $inst
    } elseif {[[$inst getMaster] isSequential]} {
      lappend ungated_flops $inst
    } elseif {![[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend pending [$iterm getNet]
        }
      }
    }
  }
}

worst_slack -max
set register_mean [mean_arrival_ps $ungated_flops]

set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set delay_step 20.0
set delay_cells 0
set offsets_before {}
foreach gate $gate_clones {
  set lead [expr {$register_mean - [gated_mean_ps $gate]}]
  lappend offsets_before [expr {-$lead}]
  set count [expr {int(($lead + 5.0) / $delay_step)}]
  set clock_pin [$gate findITerm CLK]
  lassign [$gate getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set name [$gate getName]_clock_delay$index
    set buffer [odb::dbInst_create $block $delay_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $net
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr delay_cells
  }
}
detailed_placement
global_connect
estimate_parasitics -placement
worst_slack -max

set offsets_after {}
foreach gate $gate_clones {
  lappend offsets_after [expr {[gated_mean_ps $gate] - $register_mean}]
}
proc offset_summary {offsets} {
  set sorted [lsort -real $offsets]
  set sum 0.0
  foreach offset $offsets {
    set sum [expr {$sum + $offset}]
  }
  format "mean %.1f ps, from %.1f to %.1f ps" [expr {$sum / [llength $offsets]}] \
    [lindex $sorted 0] [lindex $sorted end]
}
puts [format "%d ungated flops, mean arrival %.1f ps at SS" [llength $ungated_flops] $register_mean]
puts "$delay_cells delay buffers ahead of [llength $gate_clones] gate clones"
puts "gated flops against that mean, before: [offset_summary $offsets_before]"
puts "gated flops against that mean, after:  [offset_summary $offsets_after]"

# ----------------------------------------------------------------------------
# SRAM clock taps
# ----------------------------------------------------------------------------

# The clock nets from a flop's clock pin up to the port, leaf first, stopping
# at the first clock gate so that no tap lands behind one
proc clock_path {iterm} {
  set nets {}
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      return $nets
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return $nets
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set nets {}
      set iterm [$inst findITerm CLK]
    } else {
      lappend nets $net
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return $nets
    }
  }
  error "clock path of [[$iterm getInst] getName] is too deep"
}

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  error "[$net getName] has no driver"
}

# The flops whose outputs reach the macro's inputs through at most three
# gates, which set its hold and most of its setup
proc launching_flops {macro} {
  set flops {}
  set seen {}
  set nets {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  for {set level 0} {$level < 4 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen $net]} continue
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master isSequential]} {
          lappend flops $inst
          continue
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $flops]
}

# Each SRAM is clocked this far ahead of the flops that launch its inputs,
# which covers the 50 ps input hold at every corner without hold buffers
set sram_lead 60.0

# Each macro's clock pin loads 25 fF, so it gets a buffer of its own beside
# the pin, and the buffer's input is tapped from the ancestor net of the
# launching flops whose arrival leaves the macro nearest sram_lead ahead.
set tap_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set tap_delay 25.0
set halo [expr {round(2.0 * $dbu)}]

worst_slack -max
set taps {}
dict for {name old_net} $macro_clocks {
  set inst [$block findInst $name]
  set launch_flops [launching_flops $inst]
  if {![llength $launch_flops]} {
    error "$name: no flop launches its inputs"
  }

  # Mean arrival at the launching flops, and their ancestor nets
  set sum_ss 0.0
  set sum_ff 0.0
  set shares {}
  foreach launch $launch_flops {
    set clock_pin [$launch getName]/CLK
    set sum_ss [expr {$sum_ss + [arrival_ps $clock_pin SS]}]
    set sum_ff [expr {$sum_ff + [arrival_ps $clock_pin FF]}]
    foreach net [clock_path [$launch findITerm CLK]] {
      dict incr shares $net
    }
  }
  set flops_ss [expr {$sum_ss / [llength $launch_flops]}]
  set flops_ff [expr {$sum_ff / [llength $launch_flops]}]

  # Buffer just outside the macro edge that holds the clock pin
  set clock_iterm [$inst findITerm clk]
  lassign [$clock_iterm getAvgXY] found pin_x pin_y
  set box [$inst getBBox]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set buffer_x [expr {[$box xMin] - $halo - [$tap_buffer getWidth]}]
  } else {
    set buffer_x [expr {[$box xMax] + $halo}]
  }
  set buffer [odb::dbInst_create $block $tap_buffer clkbuf_sram_[string map {. _ [ _ ] _ \\ {}} $name]]
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  set tap_net [odb::dbNet_create $block [$buffer getName]_clk]
  $tap_net setSigType CLOCK
  [$buffer findITerm Y] connect $tap_net
  $clock_iterm connect $tap_net

  dict set taps $name [list $buffer $shares $flops_ss $flops_ff [llength $launch_flops]]
}

# Ancestor net whose load nearest the buffer gives the lead nearest
# sram_lead, counting the buffer's delay and the new branch's wire to that
# load; wire beyond 20 um also costs 0.3 ps a micron in the other loads of
# the net. Without the branch's own delay (Elmore, M5 at 19.3 ohm and
# 0.172 fF a micron), taps up to 183 um away left two write banks clocked
# 11 ps after their flops in run 17.
proc branch_wire_ps {length} {
  expr {0.5 * 0.0193 * 0.1716 * $length * $length}
}

proc choose_tap {buffer shares flops_ss buffer_delay} {
  global dbu sram_lead
  lassign [[$buffer findITerm A] getAvgXY] found buffer_x buffer_y
  set best ""
  set best_score 1e9
  dict for {net count} $shares {
    set nearest ""
    set distance 1e9
    foreach load [$net getITerms] {
      if {[$load isOutputSignal] || [string match clkbuf_sram_* [[$load getInst] getName]]} continue
      lassign [$load getAvgXY] found x y
      set d [expr {(abs($x - $buffer_x) + abs($y - $buffer_y)) / double($dbu)}]
      if {$d < $distance} {
        set distance $d
        set nearest [[$load getInst] getName]/[[$load getMTerm] getName]
      }
    }
    if {$nearest eq ""} continue
    set lead [expr {$flops_ss - [arrival_ps $nearest SS] - [branch_wire_ps $distance] - $buffer_delay}]
    set score [expr {abs($lead - $sram_lead) + 0.3 * max(0.0, $distance - 20.0)}]
    if {$score < $best_score} {
      set best $net
      set best_score $score
    }
  }
  if {$best eq ""} {
    error "[$buffer getName]: no ungated clock net above the launching flops"
  }
  return $best
}

set choices {}
dict for {name tap} $taps {
  lassign $tap buffer shares flops_ss
  lappend choices $buffer [choose_tap $buffer $shares $flops_ss $tap_delay]
}
foreach {buffer net} $choices {
  [$buffer findITerm A] connect $net
}
estimate_parasitics -placement
worst_slack -max

# A second choice with each buffer's own delay as built
set choices {}
dict for {name tap} $taps {
  lassign $tap buffer shares flops_ss
  set delay [expr {[arrival_ps $name/clk SS] - [arrival_ps [$buffer getName]/A SS]}]
  lappend choices $buffer [choose_tap $buffer $shares $flops_ss $delay]
}
foreach {buffer net} $choices {
  set input [$buffer findITerm A]
  if {$net ne [$input getNet]} {
    $input disconnect
    $input connect $net
  }
}
estimate_parasitics -placement
worst_slack -max

set tap_report [open $build/reports/sram_taps.txt w]
puts $tap_report [format "%-36s %6s %9s %9s %9s %9s" macro flops flops_ss sram_ss lead_ss lead_ff]
dict for {name tap} $taps {
  lassign $tap buffer shares flops_ss flops_ff count
  set sram_ss [arrival_ps $name/clk SS]
  set sram_ff [arrival_ps $name/clk FF]
  puts $tap_report [format "%-36s %6d %9.1f %9.1f %9.1f %9.1f" [string map {\\ {}} $name] \
    $count $flops_ss $sram_ss [expr {$flops_ss - $sram_ss}] [expr {$flops_ff - $sram_ff}]]
}
close $tap_report
puts [exec cat $build/reports/sram_taps.txt]

# ----------------------------------------------------------------------------
# Root nets
# ----------------------------------------------------------------------------

# Double spacing on the port net and the first level below it, and double
# width on M6 and M7 only, since the deck forbids an even multiple of the
# minimum width on M4 and M5 (M4.W.3 and M5.W.3, four markers in run 14)
create_ndr -name clock_root -width {M6:M7 *2} -spacing {M4:M7 *2}
foreach clock_port {clk apb_pclk} {
  set root [[$block findBTerm $clock_port] getNet]
  assign_ndr -ndr clock_root -net [$root getName]
  foreach iterm [$root getITerms] {
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        assign_ndr -ndr clock_root -net [[$output getNet] getName]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# Port budgets now count from the mean arrival at the registers
set ::clock_tree_built 1
read_constraints
relax_scan_enable
estimate_parasitics -placement
check_constraints

report_clock_skew -setup
report_clock_latency
report_stage cts_tree

# ----------------------------------------------------------------------------
# Setup repair at the slow corner
# ----------------------------------------------------------------------------

# The gate clones' test enables joined the enable's buffered nets with no
# repair (1.3 ns of slew at SS in run 14), and repair leaves a net that the
# SDC holds constant alone, so scan_en is freed for design repair
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]

repair_setup_lvt_first -placement

# ----------------------------------------------------------------------------
# Hold repair at the fast corner
# ----------------------------------------------------------------------------

# 15 ps over the 8 ps of uncertainty leaves room for the routed parasitics
repair_hold 15

# Hold buffers that land ahead of a fan-out, as on fab_wd_ready ahead of the
# write data gate enables, cost up to 84 ps of setup (-80 ps at SS after hold
# repair in run 17), so setup is repaired once more here. The route stage
# repairs hold again on its own parasitics.
estimate_parasitics -placement
repair_setup_lvt_first -placement

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

legalize_and_check

save_stage cts

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set metrics [open $build/reports/cts_metrics.txt w]
foreach corner {SS FF} {
  puts $metrics [format "%-14s %.1f" setup_ps_$corner [worst_slack -max -corner $corner]]
  puts $metrics [format "%-14s %.1f" hold_ps_$corner  [worst_slack -min -corner $corner]]
}
puts $metrics [format "%-14s %.1f" tns_ps [total_negative_slack -max]]
close $metrics
puts [exec cat $build/reports/cts_metrics.txt]

report_clock_skew -setup
report_clock_skew -hold
report_clock_latency
report_stage cts
