# ============================================================================
# fill_logic.tcl  reference netlist, cell functions and net signatures
# ============================================================================

# A side is either the reference netlist (ref) or the database (db). Each
# has the arrays SIDE_master and SIDE_pins by instance, and SIDE_driver and
# SIDE_loads by net. A driver or load is a list of instance and pin, with an
# empty instance for a port.

# ----------------------------------------------------------------------------
# Reference netlist
# ----------------------------------------------------------------------------

# Yosys writes one connection a line. Escaped names end at a space, and a
# bus pin is a concatenation, most significant bit first.
proc net_names {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\{"} {
    set text [string range $text 1 end-1]
  }
  set names {}
  foreach part [split $text ,] {
    set part [string trim $part]
    if {[string index $part 0] eq "\\"} {
      set part [string range $part 1 end]
    }
    lappend names $part
  }
  return $names
}

proc output_pins {master} {
  if {![info exists ::output_pins($master)]} {
    set db_master [[ord::get_db] findMaster $master]
    if {$db_master eq "NULL"} {
      error "the reference netlist uses $master, which the database does not hold"
    }
    set ::output_pins($master) {}
    foreach mterm [$db_master getMTerms] {
      if {[$mterm getIoType] eq "OUTPUT"} {
        lappend ::output_pins($master) [$mterm getName]
      }
    }
  }
  return $::output_pins($master)
}

proc read_reference {file} {
  global ref_master ref_pins ref_driver ref_loads ref_ports
  set handle [open $file]
  set text [read $handle]
  close $handle

  set cell ""
  foreach line [split $text "\n"] {
    if {$cell ne ""} {
      if {[regexp {^\s*\.(\w+)\((.*)\),?$} $line -> pin value]} {
        set names [net_names $value]
        if {[llength $names] == 1} {
          lappend ref_pins($cell) $pin [lindex $names 0]
        } else {
          set bit [llength $names]
          foreach name $names {
            lappend ref_pins($cell) "$pin\[[incr bit -1]\]" $name
          }
        }
      } elseif {[regexp {^\s*\);} $line]} {
        set cell ""
      }
      continue
    }
    if {[regexp {^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction range high low name]} {
      if {$range eq ""} {
        lappend ref_ports($direction) $name
      } else {
        for {set bit $low} {$bit <= $high} {incr bit} {
          lappend ref_ports($direction) "$name\[$bit\]"
        }
      }
    } elseif {[regexp {^\s*assign\s} $line]} {
      error "the reference netlist has an assign statement, which is not read: $line"
    } elseif {[regexp {^\s*(\w+)\s+(\S+)\s*\($} $line -> master name]} {
      set cell [string trimleft $name \\]
      set ref_master($cell) $master
      set ref_pins($cell) {}
    }
  }

  foreach cell [array names ref_master] {
    set outputs [output_pins $ref_master($cell)]
    foreach {pin net} $ref_pins($cell) {
      if {$pin in $outputs} {
        set ref_driver($net) [list $cell $pin]
      } else {
        lappend ref_loads($net) [list $cell $pin]
      }
    }
  }
  foreach port $ref_ports(input) {
    set ref_driver($port) [list {} $port]
  }
  foreach port $ref_ports(output) {
    lappend ref_loads($port) [list {} $port]
  }
  puts "reference: [array size ref_master] cells, [array size ref_driver] driven nets"
}

# ----------------------------------------------------------------------------
# Database netlist
# ----------------------------------------------------------------------------

proc read_database {} {
  global db_master db_pins db_driver db_loads
  array unset db_master
  array unset db_pins
  array unset db_driver
  array unset db_loads
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set pin [[$iterm getMTerm] getName]
      set net_name [$net getName]
      lappend pins $pin $net_name
      if {[$iterm isOutputSignal]} {
        set db_driver($net_name) [list $name $pin]
      } else {
        lappend db_loads($net_name) [list $name $pin]
      }
    }
    if {![llength $pins]} continue
    set db_master($name) [[$inst getMaster] getName]
    set db_pins($name) $pins
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    if {[$bterm getIoType] eq "INPUT"} {
      set db_driver([$net getName]) [list {} [$bterm getName]]
    } else {
      lappend db_loads([$net getName]) [list {} [$bterm getName]]
    }
  }
  puts "database: [array size db_master] cells, [array size db_driver] driven nets"
}

# ----------------------------------------------------------------------------
# Kinds of cells
# ----------------------------------------------------------------------------

# The database escapes the brackets of a flattened name, as \[0\]
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc plain_name {name} {
  string map {\\ {}} $name
}

proc register_name {cell} {
  regsub {\$_[A-Z0-9_]+_$} $cell {} name
  return $name
}

proc is_register_master {master} {
  regexp {^(DFFHQN|SDFH)x} $master
}

proc is_gate_master {master} {
  string match ICG* $master
}

proc is_macro_master {master} {
  string match fakeram* $master
}

# ----------------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------------

# Liberty's operators, highest first: ! and ', then ^, then * & and plain
# juxtaposition, then + and |. Each function becomes one Tcl expression on
# signatures, with a constant 1 as -1, so that every bit is set.
proc function_tokens {text} {
  regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]} $text
}

proc peek_token {} {
  lindex $::function_tokens $::function_at
}

proc next_token {} {
  set token [lindex $::function_tokens $::function_at]
  incr ::function_at
  return $token
}

proc parse_or {} {
  set left [parse_and]
  while {[peek_token] in {+ |}} {
    next_token
    set left "($left | [parse_and])"
  }
  return $left
}

proc parse_and {} {
  set left [parse_xor]
  while {1} {
    set token [peek_token]
    if {$token in {* &}} {
      next_token
    } elseif {$token eq "" || $token in {+ | ) ^ '}} {
      break
    }
    set left "($left & [parse_xor])"
  }
  return $left
}

proc parse_xor {} {
  set left [parse_unary]
  while {[peek_token] eq "^"} {
    next_token
    set left "($left ^ [parse_unary])"
  }
  return $left
}

proc parse_unary {} {
  set token [next_token]
  if {$token eq "!"} {
    return "(~[parse_unary])"
  }
  if {$token eq "("} {
    set value [parse_or]
    if {[next_token] ne ")"} {
      error "unbalanced function [join $::function_tokens {}]"
    }
  } elseif {$token eq "0"} {
    set value 0
  } elseif {$token eq "1"} {
    set value -1
  } elseif {[regexp {^[A-Za-z_]} $token]} {
    set value "\$$token"
  } else {
    error "cannot read function [join $::function_tokens {}] at $token"
  }
  while {[peek_token] eq "'"} {
    next_token
    set value "(~$value)"
  }
  return $value
}

# A procedure fn::MASTER/PIN takes the input pins' signatures in the order
# of input_order(MASTER) and returns the output's
proc compile_master {master} {
  if {[info exists ::input_order($master)]} return
  set lib_cell [lindex [get_lib_cells -quiet */$master] 0]
  if {$lib_cell eq ""} {
    error "no Liberty cell for $master"
  }
  set inputs {}
  set functions {}
  foreach port [get_lib_pins -of_objects $lib_cell] {
    set direction [get_property $port direction]
    set name [get_property $port name]
    if {$direction eq "input"} {
      lappend inputs $name
    } elseif {$direction eq "output"} {
      set text [$port function]
      if {$text eq ""} {
        error "$master/$name has no function"
      }
      set ::function_tokens [function_tokens $text]
      set ::function_at 0
      set body [parse_or]
      if {$::function_at != [llength $::function_tokens]} {
        error "cannot read function $text of $master/$name"
      }
      dict set functions $name $body
    }
  }
  set inputs [lsort $inputs]
  set ::input_order($master) $inputs
  set ::is_buffer($master) [expr {[llength $inputs] == 1 && [dict size $functions] == 1 &&
    [lindex $functions 1] eq "\$[lindex $inputs 0]"}]
  dict for {pin body} $functions {
    proc ::fn::$master/$pin $inputs "expr {$body}"
  }
}
namespace eval fn {}

# ----------------------------------------------------------------------------
# Signatures
# ----------------------------------------------------------------------------

# Every cut point (register output, SRAM output, input port) takes random
# bits made from its key alone, so that both sides see the same values
set signature_words 32
set signature_mask [expr {(1 << (64 * $signature_words)) - 1}]

proc splitmix {state} {
  set state [expr {($state + 0x9E3779B97F4A7C15) & 0xFFFFFFFFFFFFFFFF}]
  set value [expr {(($state ^ ($state >> 30)) * 0xBF58476D1CE4E5B9) & 0xFFFFFFFFFFFFFFFF}]
  set value [expr {(($value ^ ($value >> 27)) * 0x94D049BB133111EB) & 0xFFFFFFFFFFFFFFFF}]
  list $state [expr {$value ^ ($value >> 31)}]
}

proc source_value {key} {
  set state [zlib crc32 $key]
  set value 0
  for {set word 0} {$word < $::signature_words} {incr word} {
    lassign [splitmix $state] state bits
    set value [expr {($value << 64) | $bits}]
  }
  return $value
}

# The cut point that a driver stands for, or "clock" for a clock port or
# clock gate output, whose nets get no signature
proc source_key {side driver} {
  upvar #0 ${side}_master master
  lassign $driver cell pin
  if {$cell eq ""} {
    if {$pin in $::clock_ports} {
      return clock
    }
    return port:$pin
  }
  set cell_master $master($cell)
  if {[is_register_master $cell_master]} {
    return reg:[plain_name [register_name $cell]]
  }
  if {[is_gate_master $cell_master]} {
    return clock
  }
  if {[is_macro_master $cell_master]} {
    return pin:[plain_name $cell]/$pin
  }
  return ""
}

# Signatures of every net of a side, in SIDE_signature. Logic is evaluated
# in topological order, and a cell with an input that has no signature (a
# clock, or an undriven pin) gives none.
proc evaluate_side {side} {
  upvar #0 ${side}_master master ${side}_pins pins ${side}_driver driver \
    ${side}_loads loads ${side}_signature signature
  array unset signature

  set waiting {}
  set ready {}
  foreach net [array names driver] {
    set key [source_key $side $driver($net)]
    if {$key eq "clock"} {
      lappend ready $net
    } elseif {$key ne ""} {
      set signature($net) [source_value $key]
      lappend ready $net
    }
  }
  foreach net [array names loads] {
    if {![info exists driver($net)]} {
      lappend ready $net
    }
  }
  foreach cell [array names master] {
    set cell_master $master($cell)
    if {[is_register_master $cell_master] || [is_gate_master $cell_master] ||
        [is_macro_master $cell_master]} continue
    if {![llength [output_pins $cell_master]]} continue
    compile_master $cell_master
    set count 0
    foreach {pin net} $pins($cell) {
      if {$pin in $::input_order($cell_master)} {
        incr count
      }
    }
    dict set waiting $cell $count
    if {!$count} {
      lappend ready $cell
    }
  }

  # A ready item is a net with its signature, or a cell whose inputs all have
  # theirs
  set evaluated 0
  while {[llength $ready]} {
    set next {}
    foreach item $ready {
      if {[info exists master($item)]} {
        set cell_master $master($item)
        set values {}
        set known 1
        foreach input $::input_order($cell_master) {
          set net ""
          foreach {pin pin_net} $pins($item) {
            if {$pin eq $input} {
              set net $pin_net
            }
          }
          if {$net eq "" || ![info exists signature($net)]} {
            set known 0
            break
          }
          lappend values $signature($net)
        }
        incr evaluated
        foreach {pin net} $pins($item) {
          if {$pin ni [output_pins $cell_master]} continue
          if {$known} {
            set signature($net) [::fn::$cell_master/$pin {*}$values]
          }
          lappend next $net
        }
        continue
      }
      if {![info exists loads($item)]} continue
      foreach load $loads($item) {
        set cell [lindex $load 0]
        if {![dict exists $waiting $cell]} continue
        set count [dict get $waiting $cell]
        if {$count == 0} continue
        dict set waiting $cell [incr count -1]
        if {!$count} {
          lappend next $cell
        }
      }
    }
    set ready $next
  }

  set loops 0
  dict for {cell count} $waiting {
    if {$count} {
      incr loops
    }
  }
  if {$loops} {
    error "$side: $loops logic cells never became ready (a loop or an input without a driver)"
  }
  puts "$side: $evaluated logic cells evaluated, [array size signature] nets with a signature"
}

proc ones {value} {
  string length [string map {0 {}} [format %llb [expr {$value & $::signature_mask}]]]
}

# A net whose bits are nearly all equal matches too many functions to be
# taken for another on its signature alone
proc balanced {value} {
  set count [ones $value]
  expr {$count >= 16 && $count <= 64 * $::signature_words - 16}
}

# ----------------------------------------------------------------------------
# Timing of changed endpoints
# ----------------------------------------------------------------------------

proc changed_slack {delay corner} {
  set paths [find_timing_paths -to $::changed_pins -path_delay $delay -corner $corner \
    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  set worst 1e30
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      incr failing
    }
  }
  list $worst $failing
}

proc report_changed {label} {
  lassign [changed_slack max SS] setup setup_failing
  lassign [changed_slack min FF] hold hold_failing
  lassign [changed_slack min SS] hold_ss hold_ss_failing
  set line [format "%-14s setup SS %7.1f ps (%d failing)  hold FF %7.1f ps (%d)  hold SS %7.1f ps (%d)" \
    $label $setup $setup_failing $hold $hold_failing $hold_ss $hold_ss_failing]
  puts $line
  set file [open $::build/reports/fill_timing.txt a]
  puts $file $line
  close $file
}

proc report_changed_paths {file} {
  sta::redirect_file_begin $file
  report_checks -to $::changed_pins -path_delay max -corner SS -group_path_count 3 \
    -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout}
  report_checks -to $::changed_pins -path_delay min -corner FF -group_path_count 3 \
    -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout}
  sta::redirect_file_end
}
