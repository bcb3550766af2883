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
