# ============================================================================
# stitch.tcl  scan chains ordered by placed location
# ============================================================================

source $::env(FLOW_ROOT)/flow/config.tcl

load_stage gplace

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set chain_count 16

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

# A flop belongs to the clock port that its CLK pin reaches back to, through
# buffers and clock gates
proc clock_root {iterm} {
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
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    error "[$inst getName] has no clock port behind its CLK pin"
  }
  dict lappend domains $root $inst
}
dict for {root flops} $domains {
  puts [format "%-10s %6d flops" $root [llength $flops]]
}

# ----------------------------------------------------------------------------
# Chains per domain
# ----------------------------------------------------------------------------

# The APB flops take chain 0 alone, which the constraints time on apb_pclk,
# and the core clock takes the other fifteen, so no chain mixes clocks
if {[lsort [dict keys $domains]] ne {apb_pclk clk}} {
  error "expected flops on clk and apb_pclk only, found [dict keys $domains]"
}
set shares [dict create apb_pclk 1 clk [expr {$chain_count - 1}]]

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A domain's flops are cut into vertical stripes, one a chain. Each chain runs
# north up the west half of its stripe and back south down the east half, so
# that both ends come near the scan pins on the south edge.
proc order_chains {flops count} {
  set placed {}
  foreach inst $flops {
    lappend placed [list {*}[location $inst] $inst]
  }
  set placed [lsort -integer -index 0 $placed]
  set size [expr {int(ceil([llength $placed] / double($count)))}]
  set chains {}
  for {set start 0} {$start < [llength $placed]} {incr start $size} {
    set stripe [lrange $placed $start [expr {$start + $size - 1}]]
    set half [expr {[llength $stripe] / 2}]
    set north [lsort -integer -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 1 [lrange $stripe $half end]]
    lappend chains [lmap entry [concat $north $south] {lindex $entry 2}]
  }
  return $chains
}

# A synchronizer's second stage follows its first directly, so the first stage
# drives nothing but the second and no chain ends on it. The second stage is
# the flop that the first one's output reaches through the reset gating.
proc second_stage {first} {
  set found {}
  set nets [list [[$first findITerm QN] getNet]]
  for {set level 0} {$level < 4 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match SDFH* [$master getName]]} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            lappend found $inst
          }
        } elseif {![$master isSequential] && ![$master isBlock]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  if {[llength $found] != 1} {
    error "[$first getName] feeds [llength $found] flops, not one second stage"
  }
  return [lindex $found 0]
}

proc second_stages {flops} {
  set seconds {}
  foreach inst $flops {
    if {[string match *sync_meta* [$inst getName]]} {
      dict set seconds [$inst getName] [second_stage $inst]
    }
  }
  return $seconds
}

proc keep_synchronizers_together {chain seconds} {
  set ordered {}
  foreach inst $chain {
    lappend ordered $inst
    if {[dict exists $seconds [$inst getName]]} {
      lappend ordered [dict get $seconds [$inst getName]]
    }
  }
  return $ordered
}

# Chains are numbered from west to east within each domain, after chain 0
set chains {}
foreach root {apb_pclk clk} {
  set flops [dict get $domains $root]
  set seconds [second_stages $flops]
  set firsts [lmap inst $flops {
    expr {[lsearch -exact [dict values $seconds] $inst] < 0 ? $inst : [continue]}
  }]
  set placed 0
  foreach chain [order_chains $firsts [dict get $shares $root]] {
    set chain [keep_synchronizers_together $chain $seconds]
    incr placed [llength $chain]
    lappend chains [list $root $chain]
  }
  if {$placed != [llength $flops]} {
    error "$root: [expr {[llength $flops] - $placed}] second stages have no first stage"
  }
}
if {[llength $chains] != $chain_count} {
  error "made [llength $chains] chains, not $chain_count"
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# The scan outputs are tied low in the RTL. The tie and its net go once the
# port leaves them.
proc free_scan_output {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  $bterm disconnect
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads} return
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
    }
  }
}

# The last flop's output also feeds logic on most chains, so each scan output
# leaves through a buffer of its own, placed at its pin and legalized later.
# Each scan input enters through one too, since sign-off wants a buffer
# between every port and its logic. On revision 1.0 hold repair had put a
# delay cell on every scan input, and on revision 1.1 it left scan_in[1]
# on a flop's scan input (run 36).
set core [$block getCoreArea]
proc port_buffer {name port from} {
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  set to [odb::dbNet_create $::block ${name}_net]
  [$buffer findITerm A] connect $from
  [$buffer findITerm Y] connect $to
  set pin [lindex [[$::block findBTerm $port] getBPins] 0]
  set x [[$pin getBBox] xMin]
  $buffer setLocation [expr {max([$::core xMin], min($x, [$::core xMax] - [[$buffer getMaster] getWidth]))}] [$::core yMin]
  $buffer setPlacementStatus PLACED
  return $to
}

set index 0
set link_count 0
foreach entry $chains {
  lassign $entry root chain
  set previous [port_buffer scan_in_buffer_$index scan_in\[$index\] [port_net scan_in\[$index\]]]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_link_[incr link_count]]
      [$inst findITerm QN] connect $previous
    }
  }
  free_scan_output scan_out\[$index\]
  [$block findBTerm scan_out\[$index\]] connect [port_buffer scan_out_buffer_$index scan_out\[$index\] $previous]
  puts [format "chain %2d  %-9s %5d flops  from %s to %s" $index $root [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}

# A net that a port has left keeps the port's name, and a written netlist would
# join it to the port again (the tie of the scan outputs also drives unused
# SRAM data bits), so each such net is renamed
set renamed 0
foreach net [$block getNets] {
  set port [$block findBTerm [$net getName]]
  if {$port ne "NULL" && [$port getNet] ne $net} {
    $net rename scan_left_[incr renamed]
  }
}
puts "renamed $renamed nets left by scan outputs"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set open_inputs {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SI] getNet] eq "NULL"} {
    lappend open_inputs [$inst getName]
  }
}
if {[llength $open_inputs]} {
  error "[llength $open_inputs] scan flops are off every chain"
}

read_constraints
check_constraints
save_stage stitch
