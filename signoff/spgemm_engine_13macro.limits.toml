# SpGEMM engine, 13-macro derivative: the compact engine of release 1.5 with other memories.
# The A values sit in one fakeram7_256x256 instead of two fakeram_256x128, and the tile pointers in one
# fakeram7_256x32 instead of the fakeram7_256x34. The A bitmaps, dense B rows and accumulators are unchanged.
# Outline, pins, corners, uncertainty, port budgets, scan shift, ring clock and every other figure are release 1.5's.
kind = "block"
kit = "asap7"

# Ceiling: twice the planned 48,000 cells
cells = 96000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# The 256x256 holds the bits of two 256x128 and takes 4 mW for each of them, and the 256x32 takes the 1 mW of the 256x34
macro_mw.fakeram7_256x256 = 8.0
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_64x256 = 4.0
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeram7_256x32 = 1.0

# Core clock: 1 GHz at SS 0.63 V 100 C, hold also at FF
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.008, 0.033]

# Ring clock: 100 MHz, asynchronous to the core clock
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Scan shift: both clocks at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# A and B stream interfaces
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# C stream interface
[[timing.port]]
name = "m_axis_c_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# Reduction bus pass-through: the far neighbors hold the other flops
[[timing.port]]
name = "rbus_*"
modes = ["func"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]

# Configuration ring: half the ring period
[[timing.port]]
name = "ring_in_*"
modes = ["func", "shift"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func", "shift"]
output_pct = [0.0, 50.0]

# Scan chains: half the shift period
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_pct = [0.0, 50.0]

# Drive and load at every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Sustained throughput on the workload: 80% of the peak of one product per lane per cycle
[[goal]]
figure = "sustained_fraction_of_peak"
value = "bench_products_per_cycle / bench_lanes"
min = 0.8

# Reduction bus latency: exactly two core-clock stages
[[goal]]
figure = "bench_rbus_latency_cycles"
min = 2
max = 2

# Outline of release 1.5: 190.944 x 146.880 um
[[goal]]
figure = "die_area_um2"
min = 28045
max = 28047
