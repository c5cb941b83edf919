# Compact derivative of the 800 MHz block: queue depth 4, the outline that 48% starting
# utilization gives to its netlist at 1.6:1. Everything else is the 800 MHz block's.
kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw = { fakeregfile_64x64 = 3.0 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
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

[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.680]

[[timing.port]]
name = "hold*"
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "wb_*"
modes = ["func"]
input_ns = [0.0, 0.625]

[[timing.port]]
name = "opnd_*"
modes = ["func"]
output_ns = [0.0, 0.560]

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
min = 20900
max = 21900

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.58
max = 1.62
