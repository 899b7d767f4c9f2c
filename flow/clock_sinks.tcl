# ============================================================================
# clock_sinks.tcl  clock arrivals and sink groups of the core clock
# ============================================================================

# Mean clock arrival of the rising edge at a pin, in ps, at one corner
proc arrival_ps {pin corner} {
  set vertex [lindex [[sta::find_pin $pin] vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $found clk $corner]} {
    error "no clk arrival at $pin in $corner"
  }
  expr {1e12 * [dict get $found clk $corner]}
}

# Mean arrival at the clock pins of some flops
proc mean_arrival_ps {flops corner} {
  set sum 0.0
  foreach flop $flops {
    set sum [expr {$sum + [arrival_ps [$flop getName]/CLK $corner]}]
  }
  expr {$sum / [llength $flops]}
}

proc is_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

proc is_flop {inst} {
  set master [$inst getMaster]
  expr {[$master isSequential] && ![$master isBlock] && ![is_gate $inst]}
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Single-input cells that repair or the tree put on a net: buffers, inverters
# and delay cells
proc is_repeater {inst} {
  regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

# A net and the nets that repeaters drive from it, level by level, to a
# depth of some repeaters
proc repeated_nets {net depth} {
  set found {}
  set nets [list $net]
  for {set level 0} {$level < $depth && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      lappend found $net
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# The ungated clock nets above a clock pin, leaf first, up to the port, and
# whether a clock gate lies on the way; nets below a gate are left out, so
# that no SRAM tap lands behind one
proc clock_path {iterm} {
  set nets {}
  set gated 0
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      return [list $nets $gated]
    }
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      return [list $nets $gated]
    }
    set inst [$driver getInst]
    if {[is_gate $inst]} {
      set nets {}
      set gated 1
      set iterm [$inst findITerm CLK]
    } else {
      lappend nets $net
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return [list $nets $gated]
    }
  }
  error "clock path of [[$iterm getInst] getName] is too deep"
}

# Instances without repeats, in the order of their names. A list sorted as
# it stands would follow the handles' memory addresses, which differ from
# one session to the next, and the sums and ties taken over it with them.
proc by_name {insts} {
  set named {}
  foreach inst $insts {
    dict set named [$inst getName] $inst
  }
  set sorted {}
  foreach name [lsort [dict keys $named]] {
    lappend sorted [dict get $named $name]
  }
  return $sorted
}

proc is_gated {flop} {
  lindex [clock_path [$flop findITerm CLK]] 1
}

# The flops whose outputs reach a macro's inputs through at most three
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
  return [by_name $flops]
}

# Flops that take an input port or drive an output port, through repeaters
# only, other than the scan and reset ports
proc port_registers {block} {
  set flops {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match scan_* $name] || $name in {clk apb_pclk}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    if {[$bterm getIoType] eq "INPUT"} {
      foreach net [repeated_nets $net 12] {
        foreach iterm [$net getITerms] {
          if {![$iterm isOutputSignal] && [is_flop [$iterm getInst]] && [[$iterm getMTerm] getName] eq "D"} {
            lappend flops [$iterm getInst]
          }
        }
      }
    } else {
      for {set depth 0} {$depth < 12} {incr depth} {
        set driver [driver_iterm $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[is_flop $inst]} {
          lappend flops $inst
          break
        }
        if {![is_repeater $inst]} break
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} break
      }
    }
  }
  return [by_name $flops]
}
