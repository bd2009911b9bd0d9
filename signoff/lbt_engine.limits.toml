# LBT engine, one panel: targets of the specification
kind = "block"
kit = "asap7"

# about 51,000 cells planned; twice that as the ceiling for synthesis settings
cells = 102000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

# static drop at the slow corner, with the macros' own draw added
[power]
corner = "SS"
macro_mw.fakeram7_128x64 = 3.0
macro_mw.fakeram_256x128 = 1.0
macro_mw.fakeram7_256x32 = 1.0

# clocks: setup uncertainty 3% of each period, hold uncertainty 8 ps
[[timing.clock]]
name = ["clk_core*"]
modes = ["func", "capture"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.02823]

[[timing.clock]]
name = ["clk_smp*"]
modes = ["func", "capture"]
period_ns = 2.0345
uncertainty_ns = [0.008, 0.061035]

[[timing.clock]]
name = ["hclk*"]
modes = ["func", "capture"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.12]

[[timing.clock]]
name = ["tclk*"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# every register shifts on tclk
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# ports: the first entry that matches a port and mode binds
[[timing.port]]
name = ["test_*", "scan_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["smp_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.9]

[[timing.port]]
name = ["grant_*"]
modes = ["func", "capture"]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["h*"]
modes = ["func", "capture"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# in shift mode the tester drives and samples every pin on tclk
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# sustained rate and grant latency, from the testbench
[[goal]]
figure = "bench_vectors_per_us"
min = 491.52

[[goal]]
figure = "bench_max_grant_latency_cycles"
max = 20

# outline at 54% utilization for the frozen RTL: die 163.9 x 204.3 um, with room for the site and row grid
[[goal]]
figure = "die_area_um2"
max = 33550
