include = "signoff/awb_slice.limits.toml"
design = "designs/awb_slice.json"

[files]
synth = "build/awb_slice/synth.v"
odb = "build/awb_slice/final.odb"
gds = "build/awb_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/awb_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/awb_slice.sdc"]

# Slice port budgets: every port but clock, reset and test is registered at
# the edge, and the top's stations take the distance.
[[timing.port]]
name = ["cam*", "cfg*", "rb*", "st*"]
modes = ["func"]
input_pct = [0.0, 70.0]
output_pct = [0.0, 70.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Scan ports carry no functional data; in func mode they get the same
# share of the period as the other registered ports.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 70.0]
output_pct = [0.0, 70.0]

# The configuration bus is as wide as the AHB window; no slice register has a
# field above bit 19 (EDGE_C is the widest, 20 bits).
[[allow]]
what = "unread_input"
names = ["cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no slice configuration field lies above bit 19"

# isp_rst_n enters the slice's own reset synchronizer.
[[crossing]]
scheme = "reset"
from = ["isp_rst_n"]
modes = ["func"]
reason = "asynchronous reset pin into the two-flop reset synchronizer"

# Chains are stitched after placement; the RTL ties scan_out low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

# The SRAM models carry no power, so the specification's estimates are added
# to each instance for the IR drop.
[power]
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeregfile_128x64 = 2.0

[[coverage.exclude]]
module = "awb_reset_sync"
text = ["assign rst_n_out = test_mode ? rst_n_in : release2;"]
reason = "test_mode only serves scan, which the interface gives no function, so every bench holds it at 0"

# Both configuration banks are clocked through gates that open only in reset
# and for this condition, so it holds on every edge that reaches them.
[[coverage.exclude]]
module = "awb_slice_config"
text = ["end else if (staging_write) begin", "end else if (copy) begin"]
reason = "the bank's clock gate opens only in reset and for this condition while scan_en is low"

[[coverage.exclude]]
module = "awb_slice_locus"
text = ["locus_weight <= (half_min[1] < half_min[0]) ? half_min[1] : half_min[0];"]
reason = "with LOCUS_EDGES at 4 the upper half holds the constant 63, which is never below the lower half"

[[coverage.exclude]]
module = "awb_slice_zone"
text = ["end else if (term_sof) begin"]
reason = "a cam_sof cell is column 0 of line 0, which always lies in the grid, so term_sof never comes without term_cell"

# Forwarding needs write-backs of one zone in two successive cycles. The
# segments of one zone lie on different lines and end a whole line apart.
[[coverage.exclude]]
module = "awb_slice_zone"
text = ["if (forward) begin"]
reason = "only lines shorter than the 8 cells that the interface requires bring two write-backs of one zone that close"
