# ============================================================================
# alp_port.limits.toml  sign-off limits of the specification
# ============================================================================

kind  = "block"
kit   = "asap7"
cells = 100000                        # twice the 50,000 planned placed cells

[limits]
ir_drop_pct = 3                       # static drop on each rail

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]                      # 900 MHz base; the ECO adds its own goal
name           = "clk"
modes          = ["func"]
period_ns      = 1.111
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]                      # scan shift at 100 MHz
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]                      # APB, asynchronous to clk
name           = "apb_pclk"
modes          = ["func", "shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.032]

# ----------------------------------------------------------------------------
# Port budgets, as shares of the period
# ----------------------------------------------------------------------------

[[timing.port]]                       # link layer flits, 430 ps of 1066.7 ps
name       = "lnk_*"
modes      = ["func"]
input_pct  = [0.0, 40.3125]
output_pct = [0.0, 40.3125]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 5.0

[[timing.port]]                       # fabric stop, 530 ps in and 480 ps out of 1066.7 ps
name       = "fab_*"
modes      = ["func"]
input_pct  = [0.0, 49.6875]
output_pct = [0.0, 45.0]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 5.0

[[timing.port]]                       # APB, 4 ns of 10 ns
name       = "apb_*"
modes      = ["func", "shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 5.0

[[timing.port]]                       # clocks, resets, scan, and every port in shift
name       = "*"
modes      = ["func", "shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 5.0

# ----------------------------------------------------------------------------
# Layers and power
# ----------------------------------------------------------------------------

[routing]
top_layer        = "M7"               # signals on M1 to M7
top_supply_layer = "M9"               # power on M8 and M9

[power.macro_mw]
fakeram7_64x256 = 5.0                 # each data buffer bank
fakeram_256x128 = 4.0                 # each translation way

# ----------------------------------------------------------------------------
# Throughput and latency, from the sustained workload
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_commands_per_cycle"
min    = 1.0

[[goal]]                              # flits taken on lnk_rx, headers included
figure = "bench_rx_flit_bytes_per_cycle"
min    = 32.0

[[goal]]                              # flits sent on lnk_tx, headers included
figure = "bench_tx_flit_bytes_per_cycle"
min    = 32.0

[[goal]]                              # a 128-byte write every four cycles at the fabric
figure = "bench_fab_write_bytes_per_cycle"
min    = 32.0

[[goal]]
figure = "bench_hit_latency_cycles"
max    = 7

# ----------------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ----------------------------------------------------------------------------

# Routed cells, taps and macros of the freeze (32,965 um2) at 52% of the
# core, with the die twice as tall as wide
[[goal]]
figure = "die_area_um2"
min    = 65450.0
max    = 66000.0

[[goal]]
figure = "die_aspect"
value  = "die_height_um / die_width_um"
min    = 1.99
max    = 2.01
