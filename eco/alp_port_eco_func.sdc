# ============================================================================
# alp_port_eco_func.sdc  functional mode of the ECO at 937.5 MHz
# ============================================================================

set clk_period 1066.7
set apb_period 10000.0

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period $clk_period [get_ports clk]
create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]

set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode runs with scan_en low. The enable and the shift paths are
# timed in the shift mode.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have a typical view only, so they carry 10% in place of 5%
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late  1.10 -cell_delay $macro_cells

# ----------------------------------------------------------------------------
# Core clock ports, budgets from the mean clock arrival
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Link layer, 40.3125% each way
set lnk_inputs  [get_ports -filter "direction == input"  lnk_*]
set lnk_outputs [get_ports -filter "direction == output" lnk_*]
set_input_delay  {*}$outside -max [expr {0.403125 * $clk_period}] $lnk_inputs
set_input_delay  {*}$outside -min 0.0                             $lnk_inputs
set_output_delay {*}$outside -max [expr {0.403125 * $clk_period}] $lnk_outputs
set_output_delay {*}$outside -min 0.0                             $lnk_outputs

# Fabric stop, 49.6875% in and 45% out
set fab_inputs  [get_ports -filter "direction == input"  fab_*]
set fab_outputs [get_ports -filter "direction == output" fab_*]
set_input_delay  {*}$outside -max [expr {0.496875 * $clk_period}] $fab_inputs
set_input_delay  {*}$outside -min 0.0                             $fab_inputs
set_output_delay {*}$outside -max [expr {0.45 * $clk_period}]     $fab_outputs
set_output_delay {*}$outside -min 0.0                             $fab_outputs

# Reset and scan, 40%
# Chain 0 holds the APB flops, so its ports are timed on apb_pclk below
set core_inputs  [get_ports {rst_n scan_en}]
set core_outputs {}
for {set chain 1} {$chain < 16} {incr chain} {
  lappend core_inputs  {*}[get_ports scan_in\[$chain\]]
  lappend core_outputs {*}[get_ports scan_out\[$chain\]]
}
set_input_delay  {*}$outside -max [expr {0.40 * $clk_period}] $core_inputs
set_input_delay  {*}$outside -min 0.0                         $core_inputs
set_output_delay {*}$outside -max [expr {0.40 * $clk_period}] $core_outputs
set_output_delay {*}$outside -min 0.0                         $core_outputs

# ----------------------------------------------------------------------------
# APB clock ports and scan chain 0, 40%
# ----------------------------------------------------------------------------

set outside [at_mean_arrival apb_pclk]

set apb_inputs  [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*] scan_in[0]}]
set apb_outputs [get_ports -filter "direction == output" {apb_* scan_out[0]}]
set_input_delay  {*}$outside -max [expr {0.40 * $apb_period}] $apb_inputs
set_input_delay  {*}$outside -min 0.0                         $apb_inputs
set_output_delay {*}$outside -max [expr {0.40 * $apb_period}] $apb_outputs
set_output_delay {*}$outside -min 0.0                         $apb_outputs

# ----------------------------------------------------------------------------
# Crossings between clk and apb_pclk
# ----------------------------------------------------------------------------

# The clocks meet only in the register block, at its synchronizers and in the
# request and acknowledge handshake, whose data stays still until the far side
# has taken it. Each direction is bounded to one core period, so that held data
# settles before the synchronized request or acknowledge can sample it.
set_max_delay -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk] $clk_period
# Hold does not apply across the asynchronous boundary
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]

# As above, from the core back to the APB side
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk] $clk_period
# Hold does not apply across the asynchronous boundary
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
