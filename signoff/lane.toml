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

# POWER
# The workload run takes the ring clock at its signed-off 8 ns, not the bench's 2 ns.
[power]
workload = "test=workload +ring_ns=8"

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

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes from one clock tree to the next"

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

# CROSSINGS
# clk and ring_clk are asynchronous. Every crossing is listed for all modes, since the
# test modes leave both clocks and the handshakes in place.
[[crossing]]
scheme = "synchroniser"
from = ["u_cross_reset.core_ack", "u_cross_reset.core_request", "u_cross_reset.ring_ack", "u_cross_reset.ring_request", "u_ctrl.enable", "u_ctrl.quiet_count", "u_ctrl.send_toggle", "u_ctrl.send_ack_ring", "u_ctrl.clear_toggle", "u_table_xfer.request_toggle", "u_table_xfer.ack_toggle"]
gated_by = ["u_cross_reset.clk_end_live", "u_cross_reset.ring_end_live", "u_cross_reset.u_ring_request_sync.q", "u_cross_reset.u_core_request_sync.q"]
reason = "reset handshake, enable, drained status and transfer toggles, each from one register into a two-flop synchronizer (fde_sync); the clk and ring ends of the reset handshake clear the synchronizers of their domains, each from its own register and, in the cycle the far request arrives, from that request's synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_table_xfer.send_data", "u_table_xfer.send_addr", "u_table_xfer.send_target", "u_table_xfer.send_fetch"]
reason = "a table word, its address and target are held in ring_clk registers from the request toggle until its acknowledge, and clk loads them only on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_table_xfer.word", "u_table_xfer.refused_core"]
reason = "the fetched word and the refusal are held in clk registers from the acknowledge toggle until the next request, and ring_clk uses them only on the synchronized acknowledge (done)"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.send_tag", "u_ctrl.send_value"]
reason = "a status value is held in clk registers from its send toggle until the acknowledge, and ring_clk loads it only on the synchronized send toggle"

[[crossing]]
scheme = "static"
from = ["lane_id"]
reason = "lane_id is tied to a constant at the top and never changes"

[[crossing]]
scheme = "static"
from = ["idle_sel"]
reason = "idle_sel is tied to a constant at the top (fde_alarm_pkg::idle_sel_of of the lane's index) and never changes"
