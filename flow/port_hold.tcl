# ============================================================================
# port_hold.tcl  input port hold of one corner and mode
# ============================================================================

set platform  $::env(FLOW_HOME)/platforms/asap7
set build     $::env(FLOW_BUILD)
set lib_dir   $::env(FLOW_LIB_DIR)
set corner    $::env(HOLD_CORNER)
set sdc_file  $::env(HOLD_SDC)

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries of one corner
# ----------------------------------------------------------------------------

# The port budgets count from the register nearest the mean clock arrival.
# A session of both corners that reads the constraints before the
# parasitics takes another register than sign-off does, and the fix stage
# met hold on scan inputs that sign-off missed by up to 12.4 ps. This stage
# times the inputs as sign-off does, with one corner's views and the
# parasitics read ahead of the SDC.
source $::env(FLOW_ROOT)/flow/corner_views.tcl

# ----------------------------------------------------------------------------
# Routed block with the swaps so far
# ----------------------------------------------------------------------------

read_db $build/fixed.odb

proc apply_list {file_name} {
  set block [ord::get_db_block]
  set file [open $file_name]
  foreach line [split [read $file] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line name master
    set inst [$block findInst $name]
    set twin [[ord::get_db] findMaster $master]
    if {$inst eq "NULL" || $twin eq "NULL"} {
      error "$file_name: $line names nothing in the database"
    }
    $inst swapMaster $twin
  }
  close $file
}
apply_list $build/limit_swaps.tcl
set swaps_in $::env(HOLD_SWAPS_IN)
if {$swaps_in ne ""} {
  apply_list $swaps_in
}

# The limits stage extracted these wires, and a threshold twin keeps the
# footprint and pins of its cell
read_spef $build/fixed.spef
set ::clock_tree_built 1
source $sdc_file

# ----------------------------------------------------------------------------
# RVT twins on short port paths
# ----------------------------------------------------------------------------

# The data cells of each input path under the margin take their RVT twins
# first, and its capturing register then if the path still misses. An RVT
# twin only adds delay, so hold elsewhere can only gain, and setup through
# every swapped cell is checked at SS.
set margin_ps 2.0

proc short_port_paths {} {
  find_timing_paths -path_delay min -from [all_inputs] -slack_max $::margin_ps \
    -group_path_count 100000 -endpoint_path_count 1
}

proc rvt_twin {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> stem] || [regexp {^(ICG|HB|XOR|XNOR|HA)} $master]} {
    return NULL
  }
  [ord::get_db] findMaster ${stem}R
}

set swapped [dict create]
foreach part {data capture} {
  foreach path [short_port_paths] {
    set points [get_property $path points]
    set pins {}
    foreach point $points {
      set pin [get_property $point pin]
      if {![$pin is_top_level_port]} {
        lappend pins $pin
      }
    }
    set pins [expr {$part eq "data" ? [lrange $pins 0 end-1] : [lrange $pins end end]}]
    foreach pin $pins {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[dict exists $swapped $inst]} continue
      set twin [rvt_twin $inst]
      if {$twin eq "NULL"} continue
      dict set swapped $inst [$inst getMaster]
      $inst swapMaster $twin
    }
  }
  sta::delays_invalid
}

set left [short_port_paths]
foreach path $left {
  puts [format "  %-48s %7.2f ps" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
puts [format "port hold %s %s: %d cells to RVT, worst %.2f ps, %d port paths under %.1f ps" $corner \
  [file tail $sdc_file] [dict size $swapped] [worst_slack -min] [llength $left] $margin_ps]

if {$corner eq "SS"} {
  foreach inst [dict keys $swapped] {
    set paths [find_timing_paths -path_delay max -through [get_cells [$inst getName]]]
    if {[llength $paths] && [get_property [lindex $paths 0] slack] < 0.0} {
      error "[$inst getName] as RVT misses setup by [get_property [lindex $paths 0] slack] ps"
    }
  }
  puts [format "setup at SS after the swaps %.2f ps" [worst_slack -max]]
}

# ----------------------------------------------------------------------------
# Swap list
# ----------------------------------------------------------------------------

set file [open $::env(HOLD_SWAPS_OUT) w]
puts $file "# Threshold swaps chosen by flow/port_hold.tcl at $corner in [file tail $sdc_file]; generated"
if {$swaps_in ne ""} {
  set previous [open $swaps_in]
  foreach line [split [read $previous] \n] {
    if {$line ne "" && [string index $line 0] ne "#"} {
      puts $file $line
    }
  }
  close $previous
}
foreach inst [dict keys $swapped] {
  puts $file [list [$inst getName] [[$inst getMaster] getName]]
}
close $file
