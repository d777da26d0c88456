# CLOCKS
create_clock -name clk -period 943 [get_ports clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views exist at the typical corner only, so their cells carry 10% both ways.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x128 */fakeram7_128x64}]

# MODE
# Functional mode: the test-mode inputs are held low by the TAP and scan_en by the tester.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports mbist_mode]
# mbist_mode only reaches its synchronizer. The collars and checks follow a register behind
# it, so both sides of every collar are timed in every mode.
set_case_analysis 0 [get_ports scan_en]
# Scan inputs are held low outside shift, so they only feed the first SI pin of each chain.
set_case_analysis 0 [get_ports scan_in*]

# ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
# The clock pins are driven by a buffer of the engine's lane clock branch, which the
# engine's tree feeds with at most 40 ps of transition at SS.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y -input_transition_rise 40 -input_transition_fall 40 [get_ports {clk ring_clk}]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# CLK INTERFACE
# Patch bus, command, grant, return and MBIST ports are registered in the lane and in the
# spine, so the spine and its wires take 500 ps of the period and the lane the rest.
set core_inputs [get_ports {rst_n pb_* cmd_* disp_busy gr_* bist_valid bist_we bist_addr* bist_data bist_clear}]
set core_outputs [get_ports {lane_ready rel_* dr_* bist_fail* alarm_out*}]
set_input_delay {*}[at_mean_arrival clk] -max 500 $core_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $core_inputs
set_output_delay {*}[at_mean_arrival clk] -max 500 $core_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0 $core_outputs

# lane_id and idle_sel are tied to constants at the top (rtl/fde_engine.sv: the lane's index
# and fde_alarm_pkg::idle_sel_of), so they never switch in any mode: they keep a bound of one
# period on their own paths and no hold check. Run R10 timed them as inputs arriving 0 to
# 50 ps after clk; hold repair into the register files' pins then put delay cells on them
# (an HB4xp67 of 175 ps), and sign-off read setup -25.6 ps at SS on 44 endpoints, lane_id[2]
# to g_bank[2]'s wdata_in[0]. The zero input delay only starts the bounded paths, with no
# reference pin, whose latency -ignore_clock_latency would then leave out, as at the engine's
# reset ports.
set_input_delay -clock clk 0 [get_ports {lane_id* idle_sel*}]
set_max_delay 943 -ignore_clock_latency -from [get_ports {lane_id* idle_sel*}]
set_false_path -hold -from [get_ports {lane_id* idle_sel*}]

# Outside shift nothing samples scan_out, which keeps the budget of the other lane outputs.
set_output_delay {*}[at_mean_arrival clk] -max 500 [get_ports scan_out*]
set_output_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_out*]

# RING INTERFACE
set ring_inputs [get_ports {ring_rst_n ring_in*}]
set ring_outputs [get_ports {ring_rst_out_n ring_out*}]
set_input_delay {*}[at_mean_arrival ring_clk] -max 4000 $ring_inputs
set_input_delay {*}[at_mean_arrival ring_clk] -min 0 $ring_inputs
set_output_delay {*}[at_mean_arrival ring_clk] -max 4000 $ring_outputs
set_output_delay {*}[at_mean_arrival ring_clk] -min 0 $ring_outputs

# CROSSINGS
# clk and ring_clk are asynchronous. Table transfers hold their data across a toggle
# handshake and status bits pass two-flop synchronizers, so every crossing is bounded
# by one clk period and has no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
