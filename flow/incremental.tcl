# ============================================================================
# incremental.tcl  repair steps on a routed database
# ============================================================================

set step_start [clock seconds]
proc step_done {name} {
  set now [clock seconds]
  puts [format "step %-24s %6d s" $name [expr {$now - $::step_start}]]
  set ::step_start $now
}

proc report_corners {label} {
  foreach corner {SS FF} {
    puts [format "%-10s %s  setup %6.1f ps  hold %6.1f ps" $label $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
}

# ----------------------------------------------------------------------------
# Threshold swaps
# ----------------------------------------------------------------------------

# The swap stage's list of cells and their SLVT or RVT twins, which share
# every pin with the LVT cells, so no wire moves
proc apply_swaps {list_file} {
  add_rvt_masters
  set block [ord::get_db_block]
  set file [open $list_file]
  set swaps 0
  foreach line [split [read $file] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line name master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "swap list names $name, which the database does not hold"
    }
    set twin [[ord::get_db] findMaster $master]
    if {$twin eq "NULL"} {
      error "swap list names the master $master, which the database does not hold"
    }
    $inst swapMaster $twin
    incr swaps
  }
  close $file
  puts "$swaps threshold swaps applied"
}

# ----------------------------------------------------------------------------
# Snapshots
# ----------------------------------------------------------------------------

# Master, location and orientation of every instance
proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  lsort $pins
}

proc pin_snapshot {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set pins [$net getName] [net_pins $net]
  }
  return $pins
}

# ----------------------------------------------------------------------------
# Legal placement of new and resized cells
# ----------------------------------------------------------------------------

# Unchanged cells are locked, so that the legalizer moves only what repair
# added or resized and the routed wires of every other cell stay valid
proc place_changed_cells {cells_before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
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
}

# ----------------------------------------------------------------------------
# Wires of changed nets
# ----------------------------------------------------------------------------

# Instances that are new, or whose master or place differs from the snapshot
proc changed_cells {cells_before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
      lappend changed $inst
    }
  }
  return $changed
}

# A net is rerouted when its pins changed or one of its cells changed
proc changed_nets {pins_before changed_cells} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
      dict set nets $name $net
    }
  }
  foreach inst $changed_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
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

# The router can stop at a pin of an untouched net that has lost its access
# point beside a new cell (DRT-1231). That net's wire is destroyed as well and
# the route is run again.
proc route_changed {label stage} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {route_and_fill $label $stage} message]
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
}
