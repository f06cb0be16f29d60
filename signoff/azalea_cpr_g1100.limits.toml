kind = "block"
kit = "asap7"
# Ceiling: twice the planned 18,000 cells of the top
cells = 36000

# The 3% static drop per rail is shared: 1.5% in each tile, 1.5% here
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Each SRAM is taken at 2.75 mW: 2.5 mW at 1.0 GHz, the same energy per access at 1.1 GHz
[power]
macro_mw = { fakeram7_64x256 = 2.75 }

# Longest bound on a crossing between apb_clk and clk: one core period of the 1.1 GHz grade
[timing]
max_delay_ns = 0.909

# Speed grade g1100: the core clock at 1.1 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "apb_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["eq_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["fs_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["fec_*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.5]
load_ff = 10.0

[[timing.port]]
name = ["apb_*"]
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# FIGURE symbols_per_cycle, from the full-rate workload run
[[goal]]
figure = "bench_symbols_per_cycle"
min = 64.0

# FIGURE latency_cycles, the worst over the line-rate run, in clock cycles
[[goal]]
figure = "bench_latency_cycles"
max = 24

# Outline at RTL freeze: the 380.16 um square box of the L, from tiles at 58%
# starting utilization, 12 um channels and the hub, spines and strips; the
# die area counts the bounding box, notch included
[[goal]]
figure = "die_area_um2"
max = 144522
