include = "signoff/lane.limits.toml"
design = "designs/lane.json"

[files]
synth = "build/lane/synth.v"
odb = "build/lane/final.odb"
gds = "build/lane/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/lane/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/lane/mbist.sdc"]

# MACROS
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

# PORT BUDGETS
# Derived from the engine: of the 913 ps left after uncertainty, the spine's
# column stage, wire and top-tree skew take 500 ps outside the lane.
[[timing.port]]
name = ["rst_n", "pb_*", "cmd_*", "disp_busy", "gr_*", "bist_valid", "bist_we", "bist_addr*", "bist_data", "bist_clear"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["lane_ready", "rel_*", "dr_*", "bist_fail*", "alarm_out*"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["lane_id*", "idle_sel*"]
input_ns = [0.0, 0.05]         # tied at the top

[[timing.port]]
name = ["ring_*"]
input_ns = [0.0, 4.0]          # half the ring period each side
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 5.5]          # the engine's 5 ns and the route across it
output_ns = [0.0, 5.5]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "capture", "mbist"]
output_ns = [0.0, 0.5]         # functional flop outputs, unused outside shift

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
