# ============================================================================
# floorplan.tcl  outline, macros, keep-outs, pins and tap cells
# ============================================================================

source $::env(FLOW_ROOT)/flow/config.tcl

read_verilog $build/synth.v
link_design $top
apply_dont_use
read_constraints

# Synthesis buffers are dropped here, and repair buffers the placed nets again
remove_buffers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Core size
# ----------------------------------------------------------------------------

set target_utilization 0.52
set site_width         0.054
set row_height         0.270
set macro_grid         2.160
set core_margin        2.160

set cell_area  0.0
set macro_area 0.0
set flops      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[string match DFFHQN* [$master getName]]} {
      incr flops
    }
  }
}

# The outline holds the routed cells, taps and macros of the freeze netlist's
# first full pass (32,965 um2, run 16) at 52%, since scan, the clock tree and
# hold repair grow the cells by about a sixth after synthesis
set routed_area 32965.0
set core_area   [expr {$routed_area / $target_utilization}]

# The die, not the core, is twice as tall as wide: with the margins m, the
# core (w - 2m) x (2w - 2m) must hold core_area, so w solves
# 2w^2 - 6mw + 4m^2 - core_area = 0. The width snaps up to sites and the
# height to the macro grid.
set die_width   [expr {(6.0 * $core_margin + sqrt(36.0 * $core_margin ** 2 \
  - 8.0 * (4.0 * $core_margin ** 2 - $core_area))) / 4.0}]
set core_width  [expr {ceil(($die_width - 2 * $core_margin) / $site_width) * $site_width}]
set core_height [expr {ceil((2.0 * $die_width - 2 * $core_margin) / $macro_grid) * $macro_grid}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

puts [format "synthesized cells     %10.1f um2 (%d flops)" $cell_area $flops]
puts [format "macros                %10.1f um2" $macro_area]
puts [format "core at %.0f%%          %10.1f um2, %.3f x %.3f um" \
  [expr {100 * $target_utilization}] $core_area $core_width $core_height]
puts [format "die                   %10.1f um2, %.3f x %.3f um, aspect %.4f" \
  [expr {$die_width * $die_height}] $die_width $die_height [expr {$die_height / $die_width}]]

initialize_floorplan \
  -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
apply_layers

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Each macro is found by its master and by the index in its instance name,
# read without the escapes that a kept module adds to the name
proc find_macros {master pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {[regexp $pattern [string map {\\ {}} [$inst getName]] -> index]} {
      dict set found $index $inst
    }
  }
  if {[lsort [dict keys $found]] ne {0 1 2 3}} {
    error "expected four $master instances matching $pattern, found [dict keys $found]"
  }
  return $found
}

set ways        [find_macros fakeram_256x128 {^u_xlate[./]gen_way\[(\d)\]\.u_way\.u_macro$}]
set write_banks [find_macros fakeram7_64x256 {^u_wbuf[./]gen_bank\[(\d)\]\.u_bank\.u_macro$}]
set read_banks  [find_macros fakeram7_64x256 {^u_rbuf[./]gen_bank\[(\d)\]\.u_bank\.u_macro$}]
set macro_count 0
foreach inst [$block getInsts] {
  incr macro_count [[$inst getMaster] isBlock]
}
if {$macro_count != 12} {
  error "the netlist holds $macro_count macros, not the twelve of the plan"
}

set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

# Lower left corners snap to sites and to the macro grid, which keeps the
# M4 pins of mirrored copies on tracks
proc place_on_grid {inst x y orientation} {
  set x [expr {$::core_x + round(($x - $::core_x) / $::site_width) * $::site_width}]
  set y [expr {$::core_y + round(($y - $::core_y) / $::macro_grid) * $::macro_grid}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]
}
lassign [master_size fakeram7_64x256] bank_width bank_height
lassign [master_size fakeram_256x128] way_width way_height

# Banks: write column mirrored against the west side of the bank channel,
# read column at R0 against its east side, bank 0 at the north end
set edge_column  21.6
set bank_gap     2.16
set write_x [expr {$core_x + $edge_column}]
set read_x  [expr {$core_x + $core_width - $edge_column - $bank_width}]
set top_y   [expr {$core_y + $core_height}]
for {set bank 0} {$bank < 4} {incr bank} {
  set y [expr {$top_y - ($bank + 1) * $bank_height - $bank * $bank_gap}]
  place_on_grid [dict get $write_banks $bank] $write_x $y MY
  place_on_grid [dict get $read_banks $bank]  $read_x  $y R0
}
set bank_bottom [expr {$top_y - 4 * $bank_height - 3 * $bank_gap}]
set channel_left  [expr {$write_x + $bank_width}]
set channel_right $read_x
puts [format "bank channel          %10.1f um wide" [expr {$channel_right - $channel_left}]]

# Ways: two facing pairs below the banks, each pair around a lookup channel
set band_gap      10.8
set lookup_width  21.6
set pair_gap      10.8
set ways_width    [expr {4 * $way_width + 2 * $lookup_width + $pair_gap}]
set ways_x        [expr {$core_x + ($core_width - $ways_width) / 2.0}]
set ways_y        [expr {$bank_bottom - $band_gap - $way_height}]
set way_x(0) $ways_x
set way_x(1) [expr {$way_x(0) + $way_width + $lookup_width}]
set way_x(2) [expr {$way_x(1) + $way_width + $pair_gap}]
set way_x(3) [expr {$way_x(2) + $way_width + $lookup_width}]
foreach way {0 1 2 3} orientation {MY R0 MY R0} {
  place_on_grid [dict get $ways $way] $way_x($way) $ways_y $orientation
}
puts [format "ways band             %10.1f um wide, south strip %.1f um" \
  $ways_width [expr {$ways_y - $core_y}]]
check_macros

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Rows are cut 5 um around each macro, and the halo is kept on the instance too
set halo 5.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set h [expr {round($halo * $dbu)}]
  odb::dbBox_create $inst $h $h $h $h
}
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 5.0

# Soft blockages keep logic out of the channel mouths, where the routes from
# the macro pins fan out
set mouth_depth 5.4
proc soft_blockage {x1 y1 x2 y2} {
  set blockage [odb::dbBlockage_create $::block \
    [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}] \
    [expr {round($x2 * $::dbu)}] [expr {round($y2 * $::dbu)}]]
  $blockage setSoft
}
soft_blockage $channel_left $bank_bottom $channel_right [expr {$bank_bottom + $mouth_depth}]
soft_blockage $channel_left [expr {$top_y - $mouth_depth}] $channel_right $top_y
foreach way {0 2} {
  set x1 [expr {$way_x($way) + $way_width}]
  set x2 [expr {$x1 + $lookup_width}]
  soft_blockage $x1 [expr {$ways_y + $way_height - $mouth_depth}] $x2 [expr {$ways_y + $way_height}]
  soft_blockage $x1 $ways_y $x2 [expr {$ways_y + $mouth_depth}]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Bus bits in ascending order, each bus after the previous one
proc ports_in_order {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach bterm [$::block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name]} {
        regexp {\[(\d+)\]$} $name -> index
        if {![info exists index]} { set index 0 }
        lappend bits [list $index $name]
        unset index
      }
    }
    if {![llength $bits]} {
      error "no port matches $pattern"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend names [lindex $bit 1]
    }
  }
  return $names
}

suppress_message PPL 70

# Pins alternate between two layers, spread evenly from low to high along the
# edge, each on a track of its layer
proc place_edge_pins {side names low high} {
  if {$side in {west east}} {
    set layers {M4 M6}
  } else {
    set layers {M5 M7}
  }
  set count [llength $names]
  set step [expr {($high - $low) / double($count)}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % 2}]]
    set along [expr {$low + ($index + 0.5) * $step}]
    switch $side {
      west  { set location [list 0.0 $along] }
      east  { set location [list $::die_width $along] }
      south { set location [list $along 0.0] }
    }
    set width [expr {$layer in {M6 M7} ? 0.032 : 0.024}]
    set size [list $width 0.4]
    if {$side in {west east}} {
      set size [list 0.4 $width]
    }
    place_pin -pin_name $name -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
    incr index
  }
}

set link_ports [ports_in_order {
  lnk_rx_valid lnk_rx_flit* lnk_rx_credit lnk_tx_credit lnk_tx_valid lnk_tx_flit*
}]
set fabric_ports [ports_in_order {
  fab_invdone_* fab_inv_* fab_req_* fab_wd_* fab_rsp_*
}]
set apb_ports [ports_in_order {apb_p*}]
set south_ports [ports_in_order {clk rst_n scan_en scan_in* scan_out*}]

# Flits meet the write and read banks, so their pins stand beside the bank
# columns. Fabric requests leave beside the ways, and data beside the banks.
place_edge_pins west $link_ports   [expr {$ways_y}] [expr {$top_y - 2.0}]
place_edge_pins east $fabric_ports [expr {$ways_y - 10.0}] [expr {$top_y - 2.0}]

# The clock enters near the middle of the south edge, APB to its west
set middle [expr {$die_width / 2.0}]
place_edge_pins south $apb_ports   [expr {$core_x + 4.0}] [expr {$middle - 4.0}]
place_edge_pins south $south_ports [expr {$middle - 2.0}] [expr {$die_width - $core_x - 4.0}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a pin: $unplaced"
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# A port that meets logic gets a buffer, which global placement puts beside
# its pin, so that the logic sees one known driver or load. A port that feeds
# or leaves a register at the pin needs none, and a constant port none either.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK}} continue
  if {[$bterm getName] in {clk apb_pclk} || [string match scan_* [$bterm getName]]} continue
  set logic 0
  set constant 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match TIE* [$master getName]]} {
      set constant 1
    } elseif {![$master isSequential]} {
      set logic 1
    }
  }
  if {!$logic || $constant} continue
  insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L \
    -buffer_name port_buffer_$port_buffers -net_name port_buffer_${port_buffers}_net
  incr port_buffers
}

# insert_buffer puts each one on its pin, outside the rows
foreach inst [$block getInsts] {
  if {[string match port_buffer_* [$inst getName]]} {
    $inst setPlacementStatus NONE
  }
}
puts "$port_buffers port buffers"

# ----------------------------------------------------------------------------
# Tap cells
# ----------------------------------------------------------------------------

tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L

check_constraints
report_stage floorplan
save_stage floorplan
