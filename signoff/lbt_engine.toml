include = "signoff/lbt_engine.limits.toml"
design = "design.json"

[files]
synth = "build/lbt_engine/1_synth.v"
odb = "build/lbt_engine/6_final.odb"
gds = "build/lbt_engine/6_final.gds"

# Modes, the main one first
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# SRAM macros, with models that replace the whole word on a write
[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# Scan, added by the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched after global placement, and the RTL ties scan_out low until then"

# Netlist structure
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave takes NONSEQ and SEQ alike and ignores IDLE and BUSY (interface document, AHB-Lite port), so only htrans[1] decides, and htrans[0] stays a port of the standard bus"

# Clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray[*]_reg", "u_fifo.read_gray[*]_reg"]
reason = "FIFO pointers in Gray code, so one bit changes per write or pop"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.drop_gray[*]_reg"]
reason = "drop count copied to Gray code one cycle after the binary count, so one bit changes per drop"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request_toggle_reg", "u_bridge.acknowledge_toggle_reg"]
reason = "toggle handshake: each toggle flips once per transfer and holds until the other side has answered"

[[crossing]]
scheme = "synchroniser"
from = ["u_occ_core.grant_reg", "u_occ_smp.grant_reg", "u_occ_core.tclk_enable_reg", "u_occ_smp.tclk_enable_reg"]
reason = "clock controller interlock: the grant and the tclk gate enable are levels that change once per switch between shift and capture"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_entry[*].data[*]_reg"]
reason = "FIFO words, read on the core side only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.payload_*"]
reason = "request payload, held from the request toggle until the acknowledge returns and taken once the synchronized request differs from the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.response_*"]
reason = "response, held from the acknowledge toggle until the next request and used once the synchronized acknowledge equals the request"

[[crossing]]
scheme = "other"
from = ["u_occ_core.output_enable_reg", "u_occ_smp.output_enable_reg"]
modes = ["shift", "capture"]
reason = "each controller changes its output gate enable only while both clock legs are closed, so the merged clock is low at every change"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_smp_n"]
modes = ["func"]
reason = "asynchronous resets, each into a reset synchronizer in every domain that reacts to it"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_reset_ahb.reset_n_stage1_reg", "u_reset_ahb_in_core.reset_n_stage1_reg"]
modes = ["func"]
reason = "asynchronous AHB reset into its reset synchronizer on hclk, and into one on the core side, whose sample the bridge reads to drop an access that the fall may have cut before its payload was loaded"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_smp_n"]
modes = ["shift", "capture"]
reason = "the same reset synchronizers, clocked by tclk or the capture pulses, since no reset is bypassed in test"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_reset_ahb.reset_n_stage1_reg", "u_reset_ahb_in_core.reset_n_stage1_reg"]
modes = ["shift", "capture"]
reason = "the same reset synchronizers, clocked by tclk or the capture pulses, since no reset is bypassed in test"

# Activity for power from the sustained run
[power]
workload = "test=workload"

# The test-mode run shifts with scan_en high, which the final netlist's scan flops answer by
# taking their scan inputs, so it stands apart from the runs that gate simulation repeats
[[extra_bench]]
top = "lbt_engine_tb"
files = ["tb/lbt_engine_tb.sv"]
plusargs = ["+test=test_mode"]

# The long run decides 2^18 one-vector windows (539 us), which gate simulation would take hours
# to repeat, so it stands apart as well
[[extra_bench]]
top = "lbt_engine_tb"
files = ["tb/lbt_engine_tb.sv"]
plusargs = ["+test=long_run"]

# The staggered-reset run places hresetn and rst_smp_n against rst_core_n, and rst_smp_n against
# hresetn, at 213 offsets each way (1,278 reset pairs, 913 us), which gate simulation would take
# hours to repeat
[[extra_bench]]
top = "lbt_engine_tb"
files = ["tb/lbt_engine_tb.sv"]
plusargs = ["+test=reset_stagger"]

# Release 1.1 targets on the sustained workload at SS. The power figure includes the fixed
# 18 mW that the limits add for the macros' own draw. The macros' leakage from their views is
# 1.29 mW, so 2.81 mW of leakage leaves 1.52 mW to the cells, 25% below release 1.0's 2.03 mW.
[[goal]]
figure = "power_mw"
max = 40.0

[[goal]]
figure = "leakage_power_mw"
max = 2.81
