include = ["signoff/engine.limits.toml", "signoff/engine.bumps.toml"]
design = "designs/engine.json"
patience = 4

[files]
synth = "build/engine/synth.v"
odb = "build/engine/final.odb"
gds = "build/engine/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/engine/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/engine/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/engine/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/engine/mbist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/engine/tap.sdc"]

# MACROS
[[macro]]
name = "fde_lane"
lef = "build/lane/views/fde_lane.lef"
gds = "build/lane/final.gds"
lib = { slow = "build/lane/views/fde_lane_ss.lib", typical = "build/lane/views/fde_lane_tt.lib", fast = "build/lane/views/fde_lane_ff.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fde_fault_pkg.sv", "tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fde_fault_pkg.sv", "tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fde_fault_pkg.sv", "tb/models/fakeram7_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, in placement order"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes from one clock tree to the next"

# PORT BUDGETS
[[timing.port]]
name = ["alarm*"]
modes = ["func", "shift", "capture", "mbist", "tap"]
output_ns = [0.0, 0.425]       # read by the safety manager on clk, as the descriptor port

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "capture", "mbist", "tap"]
output_ns = [0.0, 0.425]       # functional flop outputs, unused outside shift
