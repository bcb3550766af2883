# Tracker top sign-off
include = ["signoff/tracker.limits.toml", "signoff/tracker_coverage.toml", "signoff/tracker_power.toml"]
design = "designs/tracker.json"
patience = 6

[files]
synth = "build/flow/tracker/results/asap7/tracker/base/1_2_yosys.v"
odb = "build/flow/tracker/results/asap7/tracker/base/6_final.odb"
gds = "build/flow/tracker/results/asap7/tracker/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

# The hardened lane partition, from its own placed and routed run
[[macro]]
name = "lane"
lef = "build/flow/lane/results/asap7/lane/base/lane.lef"
gds = "build/flow/lane/results/asap7/lane/base/6_final.gds"
lib = { slow = "build/flow/lane/results/asap7/lane/base/lane_slow.lib", typical = "build/flow/lane/results/asap7/lane/base/lane_typical.lib", fast = "build/flow/lane/results/asap7/lane/base/lane_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/tracker_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tracker_shift.sdc"]

# Scan ports in functional mode, where the inputs reach only the scan flops' unselected inputs
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.47]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.47]

# Shift mode: every port against scan_clk, with the tester's 3 ns at the top's pins
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; functional mode holds the scan controls low"

# Reserved fields at the ports (Hartberg-TRK tracker interface, Configuration and Trigger records)
[[allow]]
what = "constant_output"
names = ["cfg_rsp_data[56]", "cfg_rsp_data[57]", "cfg_rsp_data[58]", "cfg_rsp_data[59]", "cfg_rsp_data[60]"]
reason = "response bits [60:56] are specified as 0"

[[allow]]
what = "constant_output"
names = ["trig_data[48]", "trig_data[49]", "trig_data[50]", "trig_data[51]", "trig_data[52]", "trig_data[53]",
         "trig_data[54]", "trig_data[55]", "trig_data[56]", "trig_data[57]", "trig_data[58]", "trig_data[59]",
         "trig_data[60]", "trig_data[61]", "trig_data[62]", "trig_data[63]", "trig_data[126]", "trig_data[127]"]
reason = "trigger record bits [63:48] and [127:126] are specified as 0"

[[allow]]
what = "unread_input"
names = ["cfg_req_data[56]", "cfg_req_data[57]", "cfg_req_data[58]", "cfg_req_data[59]", "cfg_req_data[60]",
         "cfg_req_data[61]"]
reason = "request bits [61:56] are specified as ignored"

# Crossings at the top (specification, Crossings). The lanes' own crossings are judged by the lane's sign-off.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_fanout.u_sync.stage1"]
reason = "the core reset, asynchronous at the pin, into its two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["lane_rst_n_*"]
reason = "each PHY lane reset passes straight to its lane partition's lane_rst_n pin, where the lane synchronizes it into both of its domains; the lane's own sign-off judges those synchronizers"
