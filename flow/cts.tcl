# ============================================================================
# cts.tcl  clock tree, SRAM clock taps, setup and hold repair
# ============================================================================

source $::env(FLOW_ROOT)/flow/corners.tcl
source $::env(FLOW_ROOT)/flow/clock_sinks.tcl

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
# Clock gates
# ----------------------------------------------------------------------------

# A tracker entry's gate feeds up to 99 flops spread over the tracker. Each
# gate is cloned for every placement group of at most gate_fanout of its
# flops within gate_span of each other (half perimeter), and each clone sits
# at the centre of its group and drives it directly, as a leaf of the tree.
set gate_fanout 10
set gate_span   [expr {20.0 * $dbu}]
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]

# Halves along the longer side of the bounding box until each group is small
proc split_sinks {sinks limit span} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [$sink getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] == 1 || ([llength $sinks] <= $limit && $width + $height <= $span)} {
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
  return [concat [split_sinks [lrange $sorted 0 [expr {$first - 1}]] $limit $span] \
                 [split_sinks [lrange $sorted $first end] $limit $span]]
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
  foreach group [split_sinks $sinks $gate_fanout $gate_span] {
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

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# Design repair left the test enables of the gate clones on BUFx24 nets of
# up to 89 loads over 35 x 45 um, which met the slew limit on the placement
# estimate and reached 0.49 ns at SS once routed (run 24, 134 gate enables
# over 0.32 ns). The enable is built again below its port buffer as a tree
# of small clusters, at most 16 loads within 20 um at the leaves, each level
# clustered again over a wider span until the port buffer drives at most 16.
set enable_fanout 16
set enable_spans  {20 60 150 400}
set enable_leaf   [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set enable_upper  [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]

set enable_root [[$block findBTerm scan_en] getNet]
set port_loads [$enable_root getITerms]
if {[llength $port_loads] == 1 && [string match port_buffer* [[[lindex $port_loads 0] getInst] getName]]} {
  set enable_root [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
}

# Loads found through the repair's buffers, which are then removed
set enable_sinks {}
set enable_repeaters {}
set pending [list $enable_root]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend enable_repeaters $inst
      lappend pending [[$inst findITerm Y] getNet]
    } else {
      lappend enable_sinks $iterm
    }
  }
}
foreach inst $enable_repeaters {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
foreach sink $enable_sinks {
  $sink disconnect
}

set loads $enable_sinks
set level 0
set enable_buffers 0
while {[llength $loads] > $enable_fanout} {
  set span [expr {[lindex $enable_spans [expr {min($level, [llength $enable_spans] - 1)}]] * $dbu}]
  set master [expr {$level == 0 ? $enable_leaf : $enable_upper}]
  set inputs {}
  set index 0
  foreach group [split_sinks $loads $enable_fanout $span] {
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign [$load getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set buffer [odb::dbInst_create $block $master scan_enable_buf_${level}_$index]
    set net [odb::dbNet_create $block scan_enable_${level}_$index]
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    foreach load $group {
      $load connect $net
    }
    lappend inputs [$buffer findITerm A]
    incr index
    incr enable_buffers
  }
  set loads $inputs
  incr level
}
foreach load $loads {
  $load connect $enable_root
}
puts "scan enable: [llength $enable_sinks] loads, [llength $enable_repeaters] repair buffers removed, $enable_buffers buffers in $level levels"

detailed_placement
global_connect


# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The strip below the ways, next to the port, holds 40% of the clk flops. On
# one tree they hung from the H-tree's branch points over the ways, up to
# 145 um from a leaf-level buffer to its loads, after the clock had climbed
# to the root in the middle of the die (414.8 ps at the latest flop, run 39).
# Every clk sink below the lowest macro keep-out is therefore moved to a
# branch of its own, which the tree builder builds as a separate tree and
# which is fed from the port.
set strip_top 1e9
foreach box [macro_keepouts] {
  set strip_top [expr {min($strip_top, [lindex $box 1])}]
}
set strip_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] clkbuf_strip]
set strip_net [odb::dbNet_create $block clk_strip]
$strip_net setSigType CLOCK
set strip_sinks 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[$iterm isOutputSignal]} continue
  lassign [$iterm getAvgXY] found x y
  if {$y >= $strip_top} continue
  $iterm disconnect
  $iterm connect $strip_net
  incr strip_sinks
}
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
$strip_buffer setLocation [$pin_box xMin] [[$block getCoreArea] yMin]
$strip_buffer setPlacementStatus PLACED
[$strip_buffer findITerm Y] connect $strip_net
puts [format "%d clk sinks below %.1f um on the strip branch" $strip_sinks [expr {$strip_top / double($dbu)}]]

# Clock wire is estimated on M5 (19 ohm/um), near the routed figure; the
# platform's default of 51 ohm/um overstates the insertion
set_wire_rc -clock -layer M5

# Only the two port nets are named, so that each gate clone drives its flops
# directly and joins the tree as a leaf. The tree builder puts the clones on
# a tree of their own and balances it against the register tree by its
# insertion delay; its level balancing is obsolete in this version
# (CTS-0132), and left to find every clock net it built two buffer levels
# below each clone and raised the register tree to match (ungated flops at
# 372 ps mean on run 18's placement). Clones are clustered as tightly as the
# flops (run 18 grouped them four to a buffer over up to 188 um).
# SLVT buffers take about 50 ps off the insertion delay for some 1,200 cells.
set clock_buffers {BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
clock_tree_synthesis \
  -clk_nets {clk clk_strip apb_pclk} \
  -buf_list $clock_buffers \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -sink_clustering_enable \
  -macro_clustering_size 8 \
  -macro_clustering_max_diameter 50 \
  -distance_between_buffers 60 \
  -repair_clock_nets \
  -apply_ndr none
set_propagated_clock [all_clocks]

# The strip buffer joins the port net only now. On the net during the build,
# its input was taken for a sink of the main tree, so that the strip hung
# from a leaf of that tree (399 ps at the latest flop). The buffer and its
# net are looked up again by name, because a handle to the net kept from
# before the build was no longer valid after it.
set strip_buffer [$block findInst clkbuf_strip]
set strip_net [[$strip_buffer findITerm Y] getNet]
[$strip_buffer findITerm A] connect [[$block findBTerm clk] getNet]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tree buffers pulled to their loads
# ----------------------------------------------------------------------------

# The tree builder leaves some buffers at the branch points of its H-tree, up
# to 110 um from the loads that they drive, and the wire of such a net made
# the latest 10% of the flops (92 ps from one BUFx16f to its leaves; in run
# 22 without this step, 74 ps on one 116 um net to the ingress queue). A
# buffer more than 15 um from the centre of its loads is moved 60% of the way
# from its driver to that centre, since a long wire costs far less ahead of
# one buffer input than ahead of a dozen. The buffers that the tree builder's
# net repair adds (wire*) are pulled too: in run 23 one of them stood 110 um
# from the five leaf buffers that it drove, 43 ps of wire, and clocked the
# latest 300 ungated flops.
set tree_buffers {}
foreach clock_port {clk apb_pclk} {
  foreach net [repeated_nets [[$block findBTerm $clock_port] getNet] 32] {
    set driver [driver_iterm $net]
    if {$driver ne "" && [is_repeater [$driver getInst]]} {
      lappend tree_buffers [$driver getInst]
    }
  }
}
set pull_limit [expr {15.0 * $dbu}]
set pull_share 0.6
proc pull_buffers {buffers passes} {
  global pull_limit pull_share
  for {set pass 0} {$pass < $passes} {incr pass} {
    set moved 0
    foreach inst $buffers {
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

      # The buffers at the clock ports stay beside them
      set driver [driver_iterm [[$inst findITerm A] getNet]]
      if {$driver eq ""} continue
      lassign [$driver getAvgXY] found driver_x driver_y
      lassign [$inst getLocation] x y
      if {abs($x - $centre_x) + abs($y - $centre_y) < $pull_limit} continue
      $inst setLocation \
        [expr {int($driver_x + $pull_share * ($centre_x - $driver_x))}] \
        [expr {int($driver_y + $pull_share * ($centre_y - $driver_y))}]
      incr moved
    }
    puts "pass $pass: $moved tree buffers pulled to their loads"
  }
}
pull_buffers $tree_buffers 2

# ----------------------------------------------------------------------------
# Clock port buffers on the path to their loads
# ----------------------------------------------------------------------------

# The pull leaves the buffer on a clock port's net where the tree builder's
# net repair put it, which can be off the path from the port to its load
# once that load has been pulled. On revision 1.1's tree the clk port buffer
# stood 57 um off that path, and moving it to the path took 28 ps off every
# flop at the tree stage (run 36). Such a buffer moves to the nearest point
# of the box around the port pin and its loads, and then toward the port
# until it stands clear of every macro and its halo. On revision 1.1 the
# path from the clk port runs up the channel between two write banks, so
# that the legalizer would otherwise push the buffer out of the channel,
# back off the path.
# Unlike cells_off_macros, the whole box of the buffer is tested
set keepouts [macro_keepouts]
proc in_keepout {keepouts x y width height} {
  foreach box $keepouts {
    lassign $box x1 y1 x2 y2
    if {$x + $width > $x1 && $x < $x2 && $y + $height > $y1 && $y < $y2} {
      return 1
    }
  }
  return 0
}

foreach clock_port {clk apb_pclk} {
  set bterm [$block findBTerm $clock_port]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  foreach iterm [[$bterm getNet] getITerms] {
    set buffer [$iterm getInst]
    if {![is_repeater $buffer]} continue
    set xs [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set ys [list [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    foreach load [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$load isOutputSignal]} continue
      lassign [$load getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    lassign [$buffer getLocation] x y
    set new_x [expr {max([tcl::mathfunc::min {*}$xs], min($x, [tcl::mathfunc::max {*}$xs]))}]
    set new_y [expr {max([tcl::mathfunc::min {*}$ys], min($y, [tcl::mathfunc::max {*}$ys]))}]
    set port_x [lindex $xs 0]
    set port_y [lindex $ys 0]
    set width  [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    while {[in_keepout $keepouts $new_x $new_y $width $height] && ($new_x != $port_x || $new_y != $port_y)} {
      set new_x [expr {$new_x + max(-$dbu, min($dbu, $port_x - $new_x))}]
      set new_y [expr {$new_y + max(-$dbu, min($dbu, $port_y - $new_y))}]
    }
    if {$new_x != $x || $new_y != $y} {
      $buffer setLocation $new_x $new_y
      puts [format "%s port buffer %s moved from (%.1f, %.1f) to (%.1f, %.1f) um" $clock_port \
        [$buffer getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
        [expr {$new_x / double($dbu)}] [expr {$new_y / double($dbu)}]]
    }
  }
}

# ----------------------------------------------------------------------------
# Tree cells off the macros
# ----------------------------------------------------------------------------

cells_off_macros
detailed_placement
estimate_parasitics -placement
worst_slack -max

# ----------------------------------------------------------------------------
# Strip branch delay
# ----------------------------------------------------------------------------

# Flops at the end of a clock net, through the tree's buffers
proc flops_below {net} {
  set flops {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_flop $inst]} {
          lappend flops $inst
        } elseif {![[$inst getMaster] isBlock]} {
          set output [$inst findITerm Y]
          if {$output eq "NULL"} {
            set output [$inst findITerm GCLK]
          }
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $flops
}

set clk_flops {}
foreach inst [$block getInsts] {
  if {![is_flop $inst]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  set vertex [lindex [[sta::find_pin [$inst getName]/CLK] vertices] 0]
  if {[dict exists [::clock_arrival::at_vertex $vertex rise 1] clk]} {
    lappend clk_flops $inst
  }
}

set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set delay_step 20.0

# One delay buffer, named and placed as given, ahead of a clock input
proc delay_clock_pin {pin name location} {
  global block delay_master
  set buffer [odb::dbInst_create $block $delay_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$pin getNet]
  $pin disconnect
  $pin connect $net
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
}

# The strip branch comes out about 70 ps ahead of the main tree. Its root
# takes one LVT BUFx2 (about 20 ps at SS) for each 20 ps by which its latest
# flop leads the mean of the other clk flops, so that this flop lands near
# that mean. The gate delay below evens out the rest of the branch.
set strip_flops [flops_below $strip_net]
set strip_names {}
foreach flop $strip_flops {
  dict set strip_names [$flop getName] 1
}
set upper_flops {}
foreach flop $clk_flops {
  if {![dict exists $strip_names [$flop getName]]} {
    lappend upper_flops $flop
  }
}
set strip_latest 0.0
foreach flop $strip_flops {
  set strip_latest [expr {max($strip_latest, [arrival_ps [$flop getName]/CLK SS])}]
}
set upper_mean [mean_arrival_ps $upper_flops SS]
set strip_delays [expr {max(0, int(($upper_mean - $strip_latest + 5.0) / $delay_step))}]
for {set index 0} {$index < $strip_delays} {incr index} {
  delay_clock_pin [$strip_buffer findITerm A] [$strip_buffer getName]_delay$index [$strip_buffer getLocation]
}
puts [format "strip branch: %d flops, latest %.1f ps against a mean of %.1f ps above it, %d delay buffers" \
  [llength $strip_flops] $strip_latest $upper_mean $strip_delays]
if {$strip_delays} {
  detailed_placement
  estimate_parasitics -placement
  worst_slack -max
}

# ----------------------------------------------------------------------------
# Net-repair buffers lifted one level
# ----------------------------------------------------------------------------

# The tree builder balances its tree before its net repair puts a buffer on
# each long net (wire*), so every such buffer adds a stage that the balance
# never saw to the flops below it. On run 27's tree, the flops below four of
# them were 24 to 41 ps behind the mean of all clk flops at this stage and 30
# to 51 ps behind it as routed; their port registers, the invalidation inputs
# on the east edge, were the ones over sign-off's port-skew bound (56.9 ps
# against 55.6 ps), while no port register elsewhere was more than 32 ps
# behind. A repair buffer whose flops are more than 20 ps behind the mean
# takes its input from its driver's input net instead, one buffer delay
# (about 30 ps at SS) earlier, and is pulled to its loads from there; a
# driver left with no load is removed. A buffer whose driver was lifted in
# the same pass stays, since its flops moved with that driver and a second
# lift would remove a buffer that is still listed for the pull below. A
# second pass lifts what is still behind once the first pass's buffers are
# pulled and timed again: on revision 1.1 three lifted buffers stayed 48 to
# 55 ps behind after one pass (run 36), and their port registers set
# sign-off's port skew (67.3 ps against 55.6 ps).
set lift_behind 20.0
set removed {}
for {set lift_pass 0} {$lift_pass < 2} {incr lift_pass} {
  set flop_mean [mean_arrival_ps $clk_flops SS]
  set lifted {}
  foreach inst $tree_buffers {
    if {[dict exists $removed $inst] || ![string match wire* [$inst getName]]} continue
    set input [$inst findITerm A]
    set upper [$input getNet]
    set driver [driver_iterm $upper]
    if {$driver eq "" || ![is_repeater [$driver getInst]]} continue
    set flops [flops_below [[$inst findITerm Y] getNet]]
    if {![llength $flops] || [catch {mean_arrival_ps $flops SS} below_mean]} continue
    set behind [expr {$below_mean - $flop_mean}]
    if {$behind <= $lift_behind} continue
    set driver_inst [$driver getInst]
    if {$driver_inst in $lifted} continue
    $input disconnect
    $input connect [[$driver_inst findITerm A] getNet]
    puts [format "%s lifted above %s: %d flops %.1f ps behind the mean of %.1f ps" \
      [$inst getName] [$driver_inst getName] [llength $flops] $behind $flop_mean]
    lappend lifted $inst
    if {[llength [$upper getITerms]] == 1} {
      dict set removed $driver_inst 1
      odb::dbInst_destroy $driver_inst
      odb::dbNet_destroy $upper
    }
  }
  puts "lift pass $lift_pass: [llength $lifted] net-repair buffers lifted, [dict size $removed] drivers removed in all"
  if {![llength $lifted]} break

  pull_buffers $lifted 1
  cells_off_macros
  detailed_placement
  estimate_parasitics -placement
  worst_slack -max
  foreach inst $lifted {
    set flops [flops_below [[$inst findITerm Y] getNet]]
    puts [format "%s: %d flops %.1f ps from the mean of %.1f ps" [$inst getName] [llength $flops] \
      [expr {[mean_arrival_ps $flops SS] - [mean_arrival_ps $clk_flops SS]}] [mean_arrival_ps $clk_flops SS]]
  }
}

# ----------------------------------------------------------------------------
# Gate delay
# ----------------------------------------------------------------------------

# Where the tree builder clocks flops ahead of the mean of the ungated ones,
# the clock gets one LVT BUFx2 (about 20 ps at SS) for each 20 ps of that
# lead; a lead under 15 ps gets none. A leaf net whose sinks all lead, gates
# or ungated flops, takes the buffers once, ahead of its own tree buffer,
# and each gate then takes what its flops still lead by. Run 18's separate
# gate tree left the gated flops 39 ps early on average, and run 23's tree
# clocked 400 ungated flops 20 to 30 ps ahead of their mean.
set ungated_flops {}
set gates {}
foreach inst [$block getInsts] {
  if {[is_gate $inst]} {
    lappend gates $inst
  } elseif {[is_flop $inst] && ![is_gated $inst] && [lindex [clock_path [$inst findITerm CLK]] 0] ne ""} {
    lappend ungated_flops $inst
  }
}
set core_flops {}
foreach flop $ungated_flops {
  set vertex [lindex [[sta::find_pin [$flop getName]/CLK] vertices] 0]
  if {[dict exists [::clock_arrival::at_vertex $vertex rise 1] clk]} {
    lappend core_flops $flop
  }
}
set register_mean [mean_arrival_ps $core_flops SS]

# Lead of each gate's flops over the ungated mean, at SS
proc gate_leads {gates register_mean} {
  set leads {}
  foreach gate $gates {
    set flops [flops_below [[$gate findITerm GCLK] getNet]]
    if {![llength $flops] || [catch {mean_arrival_ps $flops SS} gated_mean]} continue
    dict set leads $gate [expr {$register_mean - $gated_mean}]
  }
  return $leads
}

proc lead_summary {leads} {
  set offsets {}
  dict for {gate lead} $leads {
    lappend offsets [expr {-$lead}]
  }
  set offsets [lsort -real $offsets]
  format "%.1f ps mean, from %.1f to %.1f ps" \
    [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}] [lindex $offsets 0] [lindex $offsets end]
}

set leads [gate_leads $gates $register_mean]
puts [format "%d ungated flops at %.1f ps mean (SS); gated flops against it: %s over %d gates" \
  [llength $core_flops] $register_mean [lead_summary $leads] [dict size $leads]]

# Leaf nets by their sinks' leads: the gates' flops, or the flops themselves
set net_leads {}
dict for {gate lead} $leads {
  dict lappend net_leads [[$gate findITerm CLK] getNet] $lead
}
foreach flop $core_flops {
  dict lappend net_leads [[$flop findITerm CLK] getNet] \
    [expr {$register_mean - [arrival_ps [$flop getName]/CLK SS]}]
}
set leaf_delay_cells 0
dict for {net values} $net_leads {
  set driver [driver_iterm $net]
  if {$driver eq "" || ![is_repeater [$driver getInst]]} continue
  # The tree builder's dummy loads drive nothing and are not counted
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {[is_flop $load] || [is_gate $load] || [[$load getMaster] isBlock]} {
      incr sinks
    } elseif {[set output [$load findITerm Y]] eq "NULL" || [$output getNet] ne "NULL"} {
      incr sinks
    }
  }
  if {$sinks != [llength $values]} continue
  set tree_buffer [$driver getInst]
  set count [expr {int(([tcl::mathfunc::min {*}$values] + 5.0) / $delay_step)}]
  for {set index 0} {$index < $count} {incr index} {
    delay_clock_pin [$tree_buffer findITerm A] [$tree_buffer getName]_delay$index [$tree_buffer getLocation]
    incr leaf_delay_cells
  }
}
if {$leaf_delay_cells} {
  estimate_parasitics -placement
  worst_slack -max
}

set delay_cells 0
dict for {gate lead} [gate_leads $gates $register_mean] {
  set count [expr {int(($lead + 5.0) / $delay_step)}]
  for {set index 0} {$index < $count} {incr index} {
    delay_clock_pin [$gate findITerm CLK] [$gate getName]_clock_delay$index [$gate getLocation]
    incr delay_cells
  }
}
puts "$leaf_delay_cells delay buffers ahead of leaf nets, $delay_cells ahead of gates"
if {$leaf_delay_cells + $delay_cells} {
  detailed_placement
  global_connect
  estimate_parasitics -placement
  worst_slack -max
  puts "gated flops against the ungated mean: [lead_summary [gate_leads $gates $register_mean]]"
}

# ----------------------------------------------------------------------------
# Scan chains in tree order
# ----------------------------------------------------------------------------

# A scan link between flops on one leaf net of the tree had no hold miss
# under 10 ps on run 22's tree, against 5,385 of 13,832 links between leaf
# nets. Each chain keeps its flops, and so its length, and is stitched again
# with the flops of each leaf net together, the leaf nets in the order of
# their flops along the chain. A synchronizer's two stages stay together.
# The first flop takes the net that fed the chain's first scan input, after
# the scan input's port buffer.

# The scan input that a flop's output reaches, directly or through the
# repeaters that placement repair put on a long link
proc scan_load {net} {
  foreach net [repeated_nets $net 32] {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
    }
  }
  return ""
}

set relinked 0
set chained 0
set chain_index 0
while {[set port [$block findBTerm scan_in\[$chain_index\]]] ne "NULL"} {
  set head [$port getNet]
  set units {}
  set net $head
  while {[set si [scan_load $net]] ne ""} {
    set flop [$si getInst]
    if {[llength $units] && [string match *sync_meta* [[lindex $units end 0] getName]] &&
        [llength [lindex $units end]] == 1} {
      lset units end [list [lindex $units end 0] $flop]
    } else {
      lappend units [list $flop]
    }
    set net [[$flop findITerm QN] getNet]
    incr chained
  }
  set tail [[$block findInst scan_out_buffer_$chain_index] findITerm A]
  if {![llength $units]} {
    error "chain $chain_index has no flops"
  }

  set groups [dict create]
  set positions [dict create]
  set index 0
  foreach unit $units {
    set leaf [[[lindex $unit 0] findITerm CLK] getNet]
    dict lappend groups $leaf $unit
    dict lappend positions $leaf $index
    incr index
  }
  set keyed {}
  dict for {leaf indices} $positions {
    lappend keyed [list [expr {[tcl::mathop::+ {*}$indices] / double([llength $indices])}] $leaf]
  }
  set previous [[scan_load $head] getNet]
  foreach entry [lsort -real -index 0 $keyed] {
    foreach unit [dict get $groups [lindex $entry 1]] {
      set si [[lindex $unit 0] findITerm SI]
      if {[$si getNet] ne $previous} {
        $si disconnect
        $si connect $previous
        incr relinked
      }
      set previous [[[lindex $unit end] findITerm QN] getNet]
    }
  }
  if {[$tail getNet] ne $previous} {
    $tail disconnect
    $tail connect $previous
  }
  incr chain_index
}

set scan_flops 0
foreach inst [$block getInsts] {
  incr scan_flops [string match SDFH* [[$inst getMaster] getName]]
}
if {$chained != $scan_flops} {
  error "the chains hold $chained of $scan_flops scan flops"
}

# Repeaters left driving nothing once their links moved are removed
set removed 0
for {set pass 0} {$pass < 4} {incr pass} {
  set idle {}
  foreach inst [$block getInsts] {
    if {![is_repeater $inst]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getBTerms]]} continue
    if {[llength [$output getITerms]] == 1} {
      lappend idle $inst
    }
  }
  foreach inst $idle {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
  if {![llength $idle]} break
}
puts "$chain_index scan chains stitched again in tree order, $relinked links moved, $removed idle repeaters removed"

# ----------------------------------------------------------------------------
# SRAM clock taps
# ----------------------------------------------------------------------------

# Each SRAM is clocked ahead of the flops that launch its inputs, which
# covers the 50 ps input hold at every corner without hold buffers. The aim
# is the middle of 30 to 70 ps, since routing moved the leads by up to
# 40 ps from this stage's estimate (run 18).
set sram_lead 50.0
set lead_window {30.0 70.0}

# Each macro's clock pin loads 25 fF, so it gets a buffer of its own beside
# the pin, and the buffer's input is tapped from an ancestor net of the
# launching flops
set tap_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set tap_halo [expr {round(2.0 * $dbu)}]

set taps {}
dict for {name old_net} $macro_clocks {
  set inst [$block findInst $name]
  set launch_flops [launching_flops $inst]
  if {![llength $launch_flops]} {
    error "$name: no flop launches its inputs"
  }
  set shares {}
  foreach launch $launch_flops {
    foreach net [lindex [clock_path [$launch findITerm CLK]] 0] {
      dict incr shares $net
    }
  }

  # Buffer just outside the macro edge that holds the clock pin
  set clock_iterm [$inst findITerm clk]
  lassign [$clock_iterm getAvgXY] found pin_x pin_y
  set box [$inst getBBox]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set buffer_x [expr {[$box xMin] - $tap_halo - [$tap_buffer getWidth]}]
  } else {
    set buffer_x [expr {[$box xMax] + $tap_halo}]
  }
  set buffer [odb::dbInst_create $block $tap_buffer clkbuf_sram_[string map {. _ [ _ ] _ \\ {}} $name]]
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  set tap_net [odb::dbNet_create $block [$buffer getName]_clk]
  $tap_net setSigType CLOCK
  [$buffer findITerm Y] connect $tap_net
  $clock_iterm connect $tap_net

  dict set taps $name [list $buffer $shares $launch_flops]
}

# Elmore delay of the new branch, on M5 at 19.3 ohm and 0.172 fF a micron
proc branch_wire_ps {length} {
  expr {0.5 * 0.0193 * 0.1716 * $length * $length}
}

# Lead that a tap on each candidate net would give, from the arrival at the
# net's load nearest the buffer, the tap driver, the branch wire and the
# buffer's delay. Each candidate comes with that load's position, where the
# tap driver will stand.
proc tap_candidates {buffer shares flops_ss buffer_delay} {
  global dbu tap_driver_delay
  lassign [[$buffer findITerm A] getAvgXY] found buffer_x buffer_y
  set candidates {}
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
        set location [[$load getInst] getLocation]
      }
    }
    if {$nearest eq ""} continue
    set lead [expr {$flops_ss - [arrival_ps $nearest SS] - $tap_driver_delay - [branch_wire_ps $distance] - $buffer_delay}]
    lappend candidates [list $net $lead $location]
  }
  return $candidates
}

proc sram_leads {name launch_flops} {
  set leads {}
  foreach corner {SS FF} {
    lappend leads [expr {[mean_arrival_ps $launch_flops $corner] - [arrival_ps $name/clk $corner]}]
  }
  return $leads
}

# The first choice takes 25 ps for the tap buffer and 12 ps for a small tap
# driver, which stands at the chosen net's nearest load, so that the tree
# net carries one small input and no long branch wire. With the SRAM's
# buffer on the tree net itself, the branch wire slowed the flops below by up
# to 27 ps (371 ps at the latest flop against 345 ps before the taps).
set tap_driver [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
set tap_driver_delay 12.0
lassign $lead_window lead_low lead_high
dict for {name tap} $taps {
  lassign $tap buffer shares launch_flops
  set best ""
  set best_score 1e9
  foreach candidate [tap_candidates $buffer $shares [mean_arrival_ps $launch_flops SS] 25.0] {
    lassign $candidate net lead location
    set score [expr {abs($lead - $sram_lead)}]
    if {$score < $best_score} {
      set best $net
      set best_location $location
      set best_score $score
    }
  }
  if {$best eq ""} {
    error "[$buffer getName]: no ungated clock net above the launching flops"
  }
  set driver [odb::dbInst_create $block $tap_driver [$buffer getName]_tap]
  $driver setLocation {*}$best_location
  $driver setPlacementStatus PLACED
  set branch [odb::dbNet_create $block [$buffer getName]_branch]
  $branch setSigType CLOCK
  [$driver findITerm A] connect $best
  [$driver findITerm Y] connect $branch
  [$buffer findITerm A] connect $branch
}
detailed_placement
estimate_parasitics -placement
worst_slack -max

# The estimate missed the leads as built by a similar amount for every SRAM
# (about 25 ps short on run 22's tree), so an SRAM outside the window
# chooses once more, with every candidate corrected by its own tap's error
# against the smaller of the two corners' leads
set rechosen 0
dict for {name tap} $taps {
  lassign $tap buffer shares launch_flops
  lassign [sram_leads $name $launch_flops] lead_ss lead_ff
  if {min($lead_ss, $lead_ff) >= $lead_low && min($lead_ss, $lead_ff) <= $lead_high} continue
  set driver [$block findInst [$buffer getName]_tap]
  set current [[$driver findITerm A] getNet]
  set candidates [tap_candidates $buffer $shares [mean_arrival_ps $launch_flops SS] 25.0]
  set error 0.0
  foreach candidate $candidates {
    if {[lindex $candidate 0] eq $current} {
      set error [expr {min($lead_ss, $lead_ff) - [lindex $candidate 1]}]
    }
  }
  set best $current
  set best_score 1e9
  foreach candidate $candidates {
    lassign $candidate net lead location
    set score [expr {abs($lead + $error - $sram_lead)}]
    if {$score < $best_score} {
      set best $net
      set best_location $location
      set best_score $score
    }
  }
  if {$best ne $current} {
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $best
    $driver setLocation {*}$best_location
    incr rechosen
  }
}
if {$rechosen} {
  detailed_placement
  estimate_parasitics -placement
  worst_slack -max
}
puts "$rechosen SRAM taps chosen again"

# The leads are then measured as built, and an SRAM that leads by more than
# the window gets an LVT BUFx2 (about 20 ps at SS) ahead of its tap buffer
# for each 20 ps over the aim. A lead under the window is left to hold
# repair: moving such a tap one net up the tree put its buffer and wire on
# the trunk, which slowed every flop below (run 22: 426 ps at the latest
# flop against 345 ps before the taps).
set tap_delay_count 0
for {set round 0} {$round < 3} {incr round} {
  set moves 0
  dict for {name tap} $taps {
    lassign $tap buffer shares launch_flops
    lassign [sram_leads $name $launch_flops] lead_ss lead_ff
    if {min($lead_ss, $lead_ff) <= $lead_high} continue
    set count [expr {max(1, int(round((min($lead_ss, $lead_ff) - $sram_lead) / $delay_step)))}]
    for {set index 0} {$index < $count} {incr index} {
      delay_clock_pin [$buffer findITerm A] [$buffer getName]_delay[incr tap_delay_count] [$buffer getLocation]
    }
    incr moves
  }
  if {!$moves} break
  detailed_placement
  estimate_parasitics -placement
  worst_slack -max
  puts "tap round $round: $moves SRAM clocks delayed"
}

set tap_report [open $build/reports/sram_taps.txt w]
puts $tap_report [format "%-36s %6s %9s %9s" macro flops lead_ss lead_ff]
dict for {name tap} $taps {
  lassign $tap buffer shares launch_flops
  puts $tap_report [format "%-36s %6d %9.1f %9.1f" [string map {\\ {}} $name] \
    [llength $launch_flops] {*}[sram_leads $name $launch_flops]]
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

repair_setup_lvt_first

# ----------------------------------------------------------------------------
# Hold repair at the fast corner
# ----------------------------------------------------------------------------

# 10 ps over the 8 ps of uncertainty leaves room for the routed parasitics:
# in run 18 the route stage read hold at FF 10.3 ps better than sign-off did
# (+5.9 against -4.4 ps). The largest delay cell is left out, since run 18
# put 12,699 HB4xp67 here at a 15 ps margin, 9,041 of them on scan links.
repair_hold 10 {HB1xp67 HB2xp67 HB3xp67}

# Hold buffers that land ahead of a fan-out, as on fab_wd_ready ahead of the
# write data gate enables, cost up to 84 ps of setup (-80 ps at SS after hold
# repair in run 17), so setup is repaired once more here. The route stage
# repairs hold again on its own parasitics.
estimate_parasitics -placement
repair_setup_lvt_first

# A delay cell that took a shared net can drive more than its limits allow
# (run 18: 0.38 ns of slew behind one), so the limits are repaired last
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

# The cells are mirrored at the start of the route stage, not here. In two
# clean builds of one commit on one machine, every step of this stage gave
# the same log up to the mirroring, which then mirrored 34,123 cells in one
# and 34,124 in the other, so that the databases parted from here on; the
# mirroring of one database read afresh gave the same file in each of four
# sessions, at one thread and at four (runs/30_33_repeatable_release.rst).
legalize_and_check 0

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
set hold_cells 0
foreach inst [$block getInsts] {
  incr hold_cells [string match HB* [[$inst getMaster] getName]]
}
puts $metrics [format "%-14s %d" hold_cells $hold_cells]
close $metrics
puts [exec cat $build/reports/cts_metrics.txt]

report_clock_skew -setup
report_clock_skew -hold
report_clock_latency
report_stage cts
