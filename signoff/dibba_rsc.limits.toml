kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x256 = 4.0

# clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.904224
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# west edge streams
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# north edge
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# throughput and turnaround
[[goal]]
figure = "bench_re_cycles"
max = 38.4

# the slot-1 dmrs, the srs 214.0625 us later and the next symbol-3 dmrs 500 us later queue on one tap array
[[goal]]
figure = "turnaround_us"
value = "max(bench_symbol_us, 2 * bench_symbol_us - 214.0625, 3 * bench_symbol_us - 500.0)"
max = 360.0

# outline at rtl freeze: macros plus the synthesized standard cells with scan flops at 56% utilization, 1 : 1.4
[[goal]]
figure = "die_area_um2"
max = 50600.0

# release 1.1: workload power, about 22% below release 1.0's 116.08 mW, mostly from the SRAMs' ungated clock edges
[[goal]]
figure = "power_mw"
max = 90.0
