kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# the 4 mW of the 1,105.92 MHz grade, scaled with the clock and rounded up
[power]
macro_mw.fakeram7_256x256 = 4.5

# clocks: the 1,228.8 MHz grade (40 x 30.72 Msps)
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.813802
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

# The neighbours' side of each port path is launch or capture at a register and wire, which a faster clock does
# not shorten, so the budgets stay those of the 1,105.92 MHz grade and the block's share shrinks.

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

# throughput and turnaround, with the bench's clock at this grade's period
[[goal]]
figure = "bench_re_cycles"
max = 38.4

# the slot-1 dmrs, the srs 214.0625 us later and the next symbol-3 dmrs 500 us later queue on one tap array
[[goal]]
figure = "turnaround_us"
value = "max(bench_symbol_us, 2 * bench_symbol_us - 214.0625, 3 * bench_symbol_us - 500.0)"
max = 360.0

# the outline, macros and pins of the 1,105.92 MHz grade, so that the chip top takes either grade
[[goal]]
figure = "die_area_um2"
max = 50600.0

# the 90 mW of the 1,105.92 MHz grade, scaled with the clock: the same energy for each RE
[[goal]]
figure = "power_mw"
max = 100.0
