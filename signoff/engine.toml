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

# POWER
# The workload run takes the ring clock at its signed-off 8 ns, not the bench's 2 ns.
[power]
workload = "test=workload +ring_ns=8"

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

[[allow]]
what = "unread_input"
names = ["pyr_rsp_data[0]", "pyr_rsp_data[8]", "pyr_rsp_data[16]", "pyr_rsp_data[24]", "pyr_rsp_data[32]", "pyr_rsp_data[40]", "pyr_rsp_data[48]", "pyr_rsp_data[56]", "pyr_rsp_data[64]", "pyr_rsp_data[72]", "pyr_rsp_data[80]", "pyr_rsp_data[88]", "pyr_rsp_data[96]", "pyr_rsp_data[104]", "pyr_rsp_data[112]", "pyr_rsp_data[120]", "pyr_rsp_data[128]", "pyr_rsp_data[136]", "pyr_rsp_data[144]", "pyr_rsp_data[152]", "pyr_rsp_data[160]", "pyr_rsp_data[168]", "pyr_rsp_data[176]", "pyr_rsp_data[184]", "pyr_rsp_data[192]", "pyr_rsp_data[200]", "pyr_rsp_data[208]", "pyr_rsp_data[216]", "pyr_rsp_data[224]", "pyr_rsp_data[232]", "pyr_rsp_data[240]", "pyr_rsp_data[248]"]
reason = "the engine stores seven-bit pixels, pixel[7:1] with odd parity in bit 7, so bit 0 of every response byte is dropped at the input register"

# The SDC of every mode sets the kit's 320 ps transition limit on the whole design, so
# that the lane pins, whose Liberty views carry none, are held to it too.
[timing]
max_slew_ns = 0.32

# PORT BUDGETS
[[timing.port]]
name = ["alarm*"]
modes = ["func", "shift", "capture", "mbist", "tap"]
output_ns = [0.0, 0.425]       # read by the safety manager on clk, as the descriptor port

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "capture", "mbist", "tap"]
output_ns = [0.0, 0.425]       # functional flop outputs, unused outside shift

# CROSSINGS
# clk, ring_clk and tap_tck are asynchronous to each other.
[[crossing]]
scheme = "synchroniser"
from = ["u_alarm.error_stored", "status_empty", "status_idle", "u_ring_master.u_clear_sync.src_toggle", "u_mbist.ack_toggle", "u_mbist.done", "u_tap.start_toggle"]
gated_by = ["rst_alarm_early_n", "u_reset_sync.sync"]
reason = "engine status bits, the alarm clear toggle and the MBIST start, acknowledge and done handshake, each from one register into a two-flop synchronizer (fde_sync, fde_toggle_sync); the core reset register rst_alarm_early_n clears the clk-side stages, and the first register of the core reset synchronizer (u_reset_sync.sync) those of the MBIST start, which then has a third stage so that a toggle cleared by rst_n arrives after that reset"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func", "mbist"]
reason = "asynchronous resets, released through reset synchronizers of each clock they reach"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift", "capture", "tap"]
reason = "scan_mode bypasses the reset synchronizers, so the tester drives the resets directly while the clocks are its own; the tap mode leaves the test-mode bits free, so the bypass is open there too"

[[crossing]]
scheme = "other"
from = ["tap_trst_n"]
reason = "TRST clears the TAP asynchronously and is released while TCK is stopped, so no TAP register sees the release near a clock edge"

[[crossing]]
scheme = "static"
from = ["u_tap.test_mode"]
reason = "the test-mode register is written through the TAP while the engine is idle; each lane takes MBIST mode through a two-flop synchronizer of its own and moves its collars only between table transfers; the raw uses left are the reset-synchronizer bypass and alarm force_idle (scan mode), the MBIST controller, which reads the bit only on a start given at least one instruction scan after the mode, and the spine's alarm register, which takes the same value for either mode while the engine is idle"

[[crossing]]
scheme = "other"
from = ["u_mbist.fail"]
reason = "the fail vector holds from done until the next start, and the tester captures it into the MBIST_STATUS data register only after the synchronized done bit reads 1"
