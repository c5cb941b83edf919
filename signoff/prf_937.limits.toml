# Speed grade of 937.5 MHz, run 1:1 with the LPDDR5X-7500 command clock. The block, its
# outline, ports and cycle behaviour are those of the 800 MHz grade (prf.limits.toml).
kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Macro power scales with the clock: 3.0 mW at 800 MHz is 3.52 mW at 937.5 MHz.
[power]
macro_mw = { fakeregfile_64x64 = 3.52 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.066
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

# The issue queue and the execution units run on the same faster clock, so the core-side
# budgets keep their share of the period: 680, 625, 560 and 500 ps of 1.25 ns.
[[timing.port]]
name = "req_*"
modes = ["func"]
input_pct = [0.0, 54.4]

[[timing.port]]
name = "hold*"
modes = ["func"]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "wb_*"
modes = ["func"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "opnd_*"
modes = ["func"]
output_pct = [0.0, 44.8]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[goal]]
figure = "bench_operands_per_cycle"
min = 12

[[goal]]
figure = "bench_max_conflict_free_latency"
max = 6

[[goal]]
figure = "die_area_um2"
min = 24480
max = 24500

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.58
max = 1.62
