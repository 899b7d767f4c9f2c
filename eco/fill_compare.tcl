# ============================================================================
# fill_compare.tcl  register and SRAM endpoints compared by function
# ============================================================================

yosys -import

set lib_dir   $::env(FLOW_LIB_DIR)
set gold_file $::env(COMPARE_GOLD)
set gate_file $::env(COMPARE_GATE)
set report    $::env(COMPARE_REPORT)
set work      [file rootname $report]
file delete -force $work
file mkdir $work

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Combinational cells of all three flavours become logic. Registers, clock
# gates and SRAMs stay boxes, whose pins are the cut points.
foreach family {AO INVBUF OA SIMPLE} {
  foreach vt {LVT SLVT RVT} {
    read_liberty -overwrite -ignore_miss_func [lindex [lsort [glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_*.lib]] 0]
  }
}
foreach vt {LVT SLVT RVT} {
  read_liberty -overwrite -lib [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_*.lib]
}
read_liberty -lib $lib_dir/fakeram_256x128.lib
read_liberty -lib $lib_dir/fakeram7_64x256.lib

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

read_verilog $gold_file
yosys rename alp_port gold
read_verilog $gate_file
yosys rename alp_port gate
delete gate/t:TAPCELL* gate/t:FILLER*
flatten gold gate
delete {t:$scopeinfo}

# A register keeps its RTL name in both netlists, but the suffix that names
# its synthesized type changes when an enable or reset is added, so the
# suffix is dropped. A prefix keeps the new name clear of the net of the
# same name.
foreach module {gold gate} {
  yosys cd $module
  foreach line [split [string trim [tee -q -s result.string select -list t:DFFHQN* t:SDFH*]] "\n"] {
    set cell [join [lrange [split $line /] 1 end] /]
    regsub {\$_[A-Z0-9_]+_$} $cell {} plain
    tee -q rename $cell "flop.$plain"
  }
  yosys cd ..
}

# ----------------------------------------------------------------------------
# Cut points
# ----------------------------------------------------------------------------

expose -evert gold/t:DFFHQN* gold/t:ICG* gold/t:fakeram* gate/t:SDFH* gate/t:ICG* gate/t:fakeram*
splitnets -ports gold gate

# Clock pins are the tree's, and the scan outputs are the chains'
delete -port gold/w:*.CLK gold/w:*.clk gold/w:*.GCLK gate/w:*.CLK gate/w:*.clk gate/w:*.GCLK
delete -port gold/w:scan_out* gate/w:scan_out*

proc port_names {selection} {
  set names {}
  foreach line [split [string trim [tee -q -s result.string select -list $selection]] "\n"] {
    if {$line ne ""} {
      lappend names [join [lrange [split $line /] 1 end] /]
    }
  }
  lsort $names
}

foreach module {gold gate} {
  dict set ports $module input  [port_names $module/i:*]
  dict set ports $module output [port_names $module/o:*]
}

proc only_in {module other direction} {
  set names {}
  foreach name [dict get $::ports $module $direction] {
    if {[lsearch -sorted -exact [dict get $::ports $other $direction] $name] < 0} {
      lappend names $name
    }
  }
  return $names
}

# A register that only one netlist holds has its output there alone, which
# the other takes as an unused input. An output of one netlist alone (the
# D pin of such a register, scan pins, clock gate clones) is not compared.
set new_registers {}
set old_registers {}
set outputs_apart [open $work/outputs_apart.sel w]
foreach {module other} {gold gate gate gold} {
  yosys cd $other
  foreach name [only_in $module $other input] {
    tee -q add -input $name 1
    if {[regexp {^flop\.(.*)\.QN$} $name -> register]} {
      lappend [expr {$module eq "gold" ? "new_registers" : "old_registers"}] $register
    }
  }
  yosys cd ..
  foreach name [only_in $module $other output] {
    puts $outputs_apart "$module/$name"
  }
}
close $outputs_apart
select -read $work/outputs_apart.sel
delete -port %
select -clear

# ----------------------------------------------------------------------------
# Miter
# ----------------------------------------------------------------------------

# Internal names differ between the netlists and are hidden, so that only
# the cut points meet
yosys rename -hide gold/w:* gold/i:* gold/o:* %u %d
yosys rename -hide gate/w:* gate/i:* gate/o:* %u %d
miter -equiv -flatten -make_outcmp -ignore_gold_x gold gate miter
hierarchy -top miter
techmap
aigmap
opt_clean
setundef -undriven -zero
write_aiger -map $work/miter.map $work/miter.aig

# SAT sweeping merges the equal nodes of both netlists, so that an output
# proved equal becomes the constant 1. The default sweeping left the
# tracker's dependency check undecided after four minutes, and the newer
# implementation (-x) proves it in seconds.
exec yosys-abc -c "&r $work/miter.aig; &ps; &fraig -x; &ps; &w $work/swept.aig" > $work/abc.log 2>@1

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------

# Outputs of a binary AIGER file are ASCII lines after the latches
set file [open $work/swept.aig rb]
set header [gets $file]
lassign [lrange $header 1 5] variables inputs latches outputs ands
for {set index 0} {$index < $latches} {incr index} {
  gets $file
}
set literals {}
for {set index 0} {$index < $outputs} {incr index} {
  lappend literals [string trim [gets $file]]
}
close $file

set file [open $work/miter.map]
set names {}
foreach line [split [read $file] "\n"] {
  if {[lindex $line 0] eq "output"} {
    dict set names [lindex $line 1] [lindex $line 3]
  }
}
close $file

set changed {}
foreach index [lsort -integer [dict keys $names]] {
  set name [dict get $names $index]
  if {![regsub {^cmp_} $name {} endpoint]} continue
  if {[lindex $literals $index] ne "1"} {
    lappend changed $endpoint
  }
}

# One line an endpoint: what changed, and the register, instance pin or port
proc endpoint_line {kind endpoint} {
  if {[regexp {^flop\.(.*)\.([A-Z]+)$} $endpoint -> register pin]} {
    return [format "%-8s register %s %s" $kind $register $pin]
  }
  if {[regexp {^(.*)\.([^.]+)$} $endpoint -> instance pin]} {
    return [format "%-8s pin      %s %s" $kind $instance $pin]
  }
  return [format "%-8s port     %s" $kind $endpoint]
}

set file [open $report w]
foreach endpoint $changed {
  puts $file [endpoint_line changed $endpoint]
}
foreach register $new_registers {
  puts $file [endpoint_line new flop.$register.D]
}
foreach register $old_registers {
  puts $file [endpoint_line removed flop.$register.D]
}
close $file
puts [format "compare: %d endpoints changed, %d registers new, %d registers removed" \
  [llength $changed] [llength $new_registers] [llength $old_registers]]

# A netlist that must equal the reference fails on any line
if {[info exists ::env(COMPARE_EQUAL)] && [file size $report]} {
  error "[exec wc -l < $report] endpoints differ from $gold_file, see $report"
}
