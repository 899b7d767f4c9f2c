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
# Slew
# ----------------------------------------------------------------------------

# Pins over the design's max transition at either corner
proc slew_violators {} {
  set pins {}
  foreach corner {SS FF} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -corner $corner
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
      if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
        lappend pins $name
      }
    }
  }
  lsort -unique $pins
}

# A scan link over the limit gets a buffer beside its driver, which then
# drives the net's scan inputs. The functional loads keep their wire and
# their timing, since mode func holds scan_en at 0 and leaves the scan
# inputs untimed. Nets without a scan input over the limit are left to the
# limits stage, and nets from tie cells carry no transition at sign-off.
proc buffer_scan_links {violators buffer_cell} {
  set nets {}
  foreach name $violators {
    lappend nets [get_full_name [get_nets -of_objects [get_pins $name]]]
  }

  set inserted 0
  foreach net_name [lsort -unique $nets] {
    set driver ""
    set scan_loads {}
    set loads 0
    foreach pin [get_pins -of_objects [get_nets $net_name]] {
      if {[get_property $pin direction] eq "output"} {
        set driver $pin
        continue
      }
      incr loads
      if {[get_property $pin lib_pin_name] eq "SI"} {
        lappend scan_loads [get_full_name $pin]
      }
    }
    if {$driver eq "" || ![llength $scan_loads]} continue
    set driver_cell [get_property [$driver instance] ref_name]
    if {[string match TIE* $driver_cell]} continue

    set origin [[sta::sta_to_db_inst [$driver instance]] getOrigin]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set location [list [expr {[lindex $origin 0] / double($units)}] [expr {[lindex $origin 1] / double($units)}]]
    insert_buffer -buffer_cell $buffer_cell -net $net_name -load_pins $scan_loads -location $location \
      -buffer_name scan_link_buffer -net_name scan_link
    puts "  $net_name from $driver_cell: buffer for [llength $scan_loads] of $loads loads"
    incr inserted
  }
  return $inserted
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

# Nets of the pins that DRT-1231 names in a router log
proc access_nets {log} {
  set block [ord::get_db_block]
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
  return $nets
}

# Whether a box touches one of the given boxes
proc touches {boxes x1 y1 x2 y2} {
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if {$x2 >= $bx1 && $x1 <= $bx2 && $y2 >= $by1 && $y1 <= $by2} {
      return 1
    }
  }
  return 0
}

# Signal nets with wire within a micron of a marker of a detailed route
# report
proc nets_near_markers {drc_report} {
  set reach 1000
  set boxes {}
  set file [open $drc_report]
  foreach line [split [read $file] \n] {
    if {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      lappend boxes [list [expr {int($x1 * 1000) - $reach}] [expr {int($y1 * 1000) - $reach}] \
        [expr {int($x2 * 1000) + $reach}] [expr {int($y2 * 1000) + $reach}]]
    }
  }
  close $file
  if {![llength $boxes]} {
    error "$drc_report holds no marker that can be read"
  }

  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous {}
    set near 0
    while {!$near} {
      set opcode [$decoder next]
      if {$opcode == $odb::dbWireDecoder_END_DECODE} break
      if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION ||
          $opcode == $odb::dbWireDecoder_SHORT} {
        set previous {}
        continue
      }
      if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint] 0 1]
        if {![llength $previous]} {
          set previous $point
        }
        lassign $previous px py
        lassign $point x y
        set near [touches $boxes [expr {min($px, $x)}] [expr {min($py, $y)}] \
          [expr {max($px, $x)}] [expr {max($py, $y)}]]
        set previous $point
      }
    }
    if {$near} {
      lappend nets $net
    }
  }
  return $nets
}

# The router can stop at a pin of an untouched net that has lost its access
# point beside a new cell (DRT-1231), or end with markers that its passes no
# longer reduce where new wires meet untouched ones. It keeps its own copy of
# the design between calls in one session, with the shapes of a stopped or
# failed pass: in run 27 every retry in the fix stage's session ended at the
# same 204 markers, naming shapes that the database's wires did not hold,
# while the same nets routed anew from the saved database in a new session
# ended clean. So a failed route destroys the wires of the nets concerned
# (the pin's net, or every net within a micron of a marker), writes
# STAGE_retry.odb without fill, and stops; make runs flow/reroute.tcl on it
# in a new session.
proc route_changed {label stage} {
  utl::teeStringBegin
  set failed [catch {route_and_fill $label $stage} message]
  set log [utl::teeStringEnd]
  if {!$failed} return
  if {[string match *DRT-1231* $message]} {
    set nets [access_nets $log]
  } elseif {[regexp {leaves [0-9]+ markers} $message]} {
    remove_fillers
    set nets [nets_near_markers $::build/reports/${label}_drc.rpt]
  } else {
    error $message
  }
  set names [lmap net $nets {$net getName}]
  puts "route failed: [destroy_wires $nets] wires destroyed of [llength $nets] nets, first [join [lrange $names 0 4] {, }]"
  write_db $::build/${stage}_retry.odb
  error "route of $stage to be run again from ${stage}_retry.odb: $message"
}
