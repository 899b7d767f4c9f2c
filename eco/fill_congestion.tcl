# ============================================================================
# fill_congestion.tcl  global route estimate of the legalized fill hold
# ============================================================================

source $::env(FLOW_ROOT)/flow/corners.tcl
source $::env(FLOW_ROOT)/flow/incremental.tcl

load_stage fill_placed
set block [ord::get_db_block]

# Every signal wire but the clock's goes, so that the estimate shows the
# demand of the patched placement with the whole routing space free
set signal_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
  lappend signal_nets $net
}
puts "[destroy_wires $signal_nets] signal wires destroyed"

set report $build/reports/fill_congestion_free.rpt
global_route \
  -allow_congestion \
  -congestion_iterations 10 \
  -congestion_report_file $report \
  -verbose

# Overflowing edges by 20 um square, most first
set bins [dict create]
set file [open $report]
foreach {match x1 y1 x2 y2} [regexp -all -inline {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} [read $file]] {
  set key [format "%3d %3d" [expr {int(($x1 + $x2) / 40) * 20}] [expr {int(($y1 + $y2) / 40) * 20}]]
  dict incr bins $key
}
close $file
set total 0
dict for {key count} $bins {
  incr total $count
}
puts "overflowing edges: $total"
foreach {key count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $bins] 0 39] {
  puts "bin x y (um) $key  $count"
}
