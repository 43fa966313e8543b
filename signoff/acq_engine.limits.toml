kind = "block"
kit = "asap7"
cells = 85000                  # planned size, about 85,000 placed cells

[limits]
ir_drop_pct = 3.0              # static drop on each rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power]
macro_mw.fakeram7_256x256 = 1.5
macro_mw.fakeram7_64x256 = 1.0

# CLOCKS BY MODE
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.678168
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# INPUT STREAM, FRONT END ADJACENT
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]

# RESULT STREAM, DEMODULATOR ACROSS THE DIE
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

# SCAN SHIFT, EVERY PORT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# THROUGHPUT, ONE OFFSET EVERY 192 CYCLES
[[goal]]
figure = "bench_cycles_per_offset"
max = 192

# OUTLINE, FIXED AT RTL FREEZE
# Die 372.384 x 235.440 um (core 368.064 x 231.120 um, 1.59:1, 61.8% utilization)
[[goal]]
figure = "die_area_um2"
max = 87675
