# Lane partition sign-off
include = ["signoff/lane.limits.toml", "signoff/lane_coverage.toml"]
design = "designs/lane.json"
patience = 3

[files]
synth = "build/flow/lane/results/asap7/lane/base/1_2_yosys.v"
odb = "build/flow/lane/results/asap7/lane/base/6_final.odb"
gds = "build/flow/lane/results/asap7/lane/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_shift.sdc"]

# Port budgets of the partition, derived in the specification (lane port budgets)
[[timing.port]]
name = ["core_rst_n", "desk_pop", "ctl_*"]
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = ["blk_*", "sts_*"]
modes = ["func"]
output_ns = [0.0, 0.45]

# Scan ports in functional mode, against their chain's clock, with the budgets of the other core-side ports
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["scan_in*", "scan_en", "phy_data*", "core_rst_n", "desk_pop", "ctl_*", "lane_rst_n"]
modes = ["shift"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = ["scan_out*", "blk_*", "sts_*"]
modes = ["shift"]
output_ns = [0.0, 3.2]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; functional mode holds the scan controls low"

# Lane-level bench: block lock at every alignment, settings, clock-present, timestamps and the lane bus
[[extra_bench]]
top = "lane_tb"
files = ["tb/lane_tb.sv"]
plusargs = ["+test=sweep", "+test=settings", "+test=clock", "+test=fifo", "+test=losses"]

# Crossings between lane_rclk and core_clk (specification, Crossings)
[[crossing]]
scheme = "synchroniser"
from = ["u_clock_detector.toggle", "u_fifo.overflow", "u_fifo.read_gray", "u_fifo.write_gray", "u_lock.locked", "u_restart.acknowledge", "u_restart.request"]
reason = "clock-present toggle, FIFO overflow and lock levels, Gray FIFO pointers and the restart handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["lane_rst_n"]
to = ["u_lane_reset_core_sync.stage1", "u_lane_reset_sync.stage1"]
reason = "the PHY's lane reset, asynchronous, into one reset synchronizer in each domain"

[[crossing]]
scheme = "qualified"
from = ["lock_count", "bad_limit"]
to = ["u_lock.lock_count_copy", "u_lock.bad_limit_copy"]
reason = "lane settings, copied into lane_rclk registers only while the restart request, synchronized into lane_rclk, is up; a settings write also raises a restart cause, so a handshake during which they change runs one more round and copies them again once they are steady"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_entry[*].entry"]
to = ["u_fifo.read_data"]
reason = "FIFO words, read by core_clk only at entries that the synchronized Gray write pointer shows written"
