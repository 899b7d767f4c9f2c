# ============================================================================
# clock_report.tcl  insertion delay, spread and SRAM lead per sink group
# ============================================================================

proc fail {message} {
  puts "clock_report: $message"
  puts "clock_report FAIL"
  exit 1
}

# ----------------------------------------------------------------------------
# Database, parasitics and cap
# ----------------------------------------------------------------------------

foreach name {CLOCK_ODB FLOW_ROOT FLOW_SDC FLOW_LIB_DIR} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set odb_file $::env(CLOCK_ODB)
set spef_file [file rootname $odb_file].spef
if {[info exists ::env(CLOCK_SPEF)]} {
  set spef_file $::env(CLOCK_SPEF)
}
# The specification's cap on insertion delay
set limit_ps 350.0
if {[info exists ::env(CLOCK_LIMIT_PS)]} {
  set limit_ps $::env(CLOCK_LIMIT_PS)
}
foreach file [list $odb_file $spef_file] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

if {[catch {
  source $::env(FLOW_ROOT)/flow/corners.tcl
  read_db $odb_file
  set ::clock_tree_built 1
  read_constraints
  foreach corner {SS FF} {
    read_spef -corner $corner $spef_file
  }
} message]} {
  fail "setup: $message"
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# The flow keeps 20 ps under the specification's cap for the ECO, the clk
# flops within 60 ps of each other, and every SRAM 30 to 70 ps ahead of the
# flops that launch its inputs
set target_ps     [expr {$limit_ps - 20.0}]
set spread_ps     60.0
set lead_range_ps {30.0 70.0}
if {[info exists ::env(CLOCK_TARGET_PS)]} {
  set target_ps $::env(CLOCK_TARGET_PS)
}

# ----------------------------------------------------------------------------
# Sink groups
# ----------------------------------------------------------------------------

if {[catch {
  source $::env(FLOW_ROOT)/flow/clock_sinks.tcl
  set block [ord::get_db_block]

  # Arrivals are read from the timer's paths, which a full update fills
  worst_slack -max
  set ports [dict create]
  foreach flop [port_registers $block] {
    dict set ports $flop 1
  }

  # {group corner} -> list of ps, for the clk domain
  set groups {}
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend macros $inst
      foreach corner {SS FF} {
        dict lappend groups [list sram $corner] [arrival_ps [$inst getName]/clk $corner]
      }
      continue
    }
    if {![is_flop $inst]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      error "[$inst getName] has no clock"
    }
    set pin [$inst getName]/CLK
    set vertex [lindex [[sta::find_pin $pin] vertices] 0]
    if {![dict exists [::clock_arrival::at_vertex $vertex rise 1] clk]} continue
    set kinds [expr {[is_gated $inst] ? "gated" : "ungated"}]
    if {[dict exists $ports $inst]} {
      lappend kinds port
    }
    foreach corner {SS FF} {
      set value [arrival_ps $pin $corner]
      dict lappend groups [list flops $corner] $value
      foreach kind $kinds {
        dict lappend groups [list $kind $corner] $value
      }
    }
  }
} message]} {
  fail "groups: $message"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set failed {}
puts [format "%-10s %-6s %6s %9s %9s %9s %9s" group corner count min_ps mean_ps max_ps spread_ps]
foreach corner {SS FF} {
  foreach kind {flops ungated gated port sram} {
    set key [list $kind $corner]
    if {![dict exists $groups $key]} {
      fail "no $kind sinks on clk"
    }
    set values [dict get $groups $key]
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set mean_of $kind $corner $mean
    puts [format "%-10s %-6s %6d %9.1f %9.1f %9.1f %9.1f" \
      $kind $corner [llength $values] $low $mean $high [expr {$high - $low}]]
    if {$kind eq "flops"} {
      if {$high > $limit_ps} {
        lappend failed "insertion $corner [format %.1f $high] ps over the cap of $limit_ps ps"
      } elseif {$high > $target_ps} {
        lappend failed "insertion $corner [format %.1f $high] ps over the target of $target_ps ps"
      }
      if {$high - $low > $spread_ps} {
        lappend failed "clk flops $corner spread over [format %.1f [expr {$high - $low}]] ps"
      }
    }
  }
}

# The apb_pclk registers are reported alone
if {[catch {::clock_arrival::latencies {}} arrivals]} {
  fail "latencies: $arrivals"
}
if {![dict exists $arrivals apb_pclk]} {
  fail "no register on apb_pclk"
}
foreach corner {SS FF} {
  set values {}
  dict for {pin corners} [dict get $arrivals apb_pclk] {
    lappend values [expr {1e12 * [dict get $corners $corner]}]
  }
  set high [tcl::mathfunc::max {*}$values]
  puts [format "%-10s %-6s %6d %9.1f %9.1f %9.1f %9.1f" apb_pclk $corner [llength $values] \
    [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    $high [expr {$high - [tcl::mathfunc::min {*}$values]}]]
  if {$high > $limit_ps} {
    lappend failed "apb_pclk insertion $corner [format %.1f $high] ps over the cap"
  }
}

# Each SRAM's lead over the mean arrival at the flops that launch its inputs
puts ""
puts [format "%-36s %6s %9s %9s" sram flops lead_ss lead_ff]
foreach macro $macros {
  set launch [launching_flops $macro]
  if {![llength $launch]} {
    fail "no flop launches the inputs of [$macro getName]"
  }
  set leads {}
  foreach corner {SS FF} {
    set lead [expr {[mean_arrival_ps $launch $corner] - [arrival_ps [$macro getName]/clk $corner]}]
    lappend leads $lead
    lassign $lead_range_ps low high
    if {$lead < $low || $lead > $high} {
      lappend failed "[string map {\\ {}} [$macro getName]] leads by [format %.1f $lead] ps at $corner"
    }
  }
  puts [format "%-36s %6d %9.1f %9.1f" [string map {\\ {}} [$macro getName]] [llength $launch] {*}$leads]
}

puts ""
foreach item $failed {
  puts "missed: $item"
}
if {[llength $failed]} {
  puts "clock_report FAIL"
  exit 1
}
puts "clock_report PASS"
exit 0
