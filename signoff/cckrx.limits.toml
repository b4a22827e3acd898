# CCKRX limits from the specification: ASAP7, one flat level.

kind = "block"
kit = "asap7"

# about 51,000 placed cells planned; twice that is the ceiling here
cells = 102000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# each SRAM counted at 2 mW for IR
[power]
macro_mw = { fakeram7_64x256 = 2.0, fakeram_256x64 = 2.0 }

# functional clocks: setup uncertainty 3% of the period, hold 8 ps
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.888889
uncertainty_ns = [0.008, 0.026667]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 1.777778
uncertainty_ns = [0.008, 0.053333]

[[timing.clock]]
name = ["chip_clk"]
modes = ["func"]
period_ns = 3.246753
uncertainty_ns = [0.008, 0.097403]

[[timing.clock]]
name = ["bus_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.03]

# scan shift: every clock at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# functional port budgets, against the mean clock arrival
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 1.30]
output_ns = [0.0, 1.30]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["s_axil_*", "irq"]
modes = ["func"]
input_ns = [0.0, 0.98]
output_ns = [0.0, 0.98]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["pt_in*", "pt_out*"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# clocks, resets and scan ports in func: driver and load only
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# scan shift: every port against the 100 MHz clocks
[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# sustained capacity of the lanes, complex MACs per ns
[[goal]]
figure = "bench_cmac_gps"
min = 4.6

# outline fixed at RTL freeze: 52% utilization, 1.3:1, die 282.80 x 218.70 um
[[goal]]
figure = "die_area_um2"
min = 61840
max = 61850
