# CLOCKS
create_clock -name clk -period 943 [get_ports clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]
create_clock -name tap_tck -period 40000 [get_ports tap_tck]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# LANE TIMING MODELS
# The lanes are timed here by their Liberty views (write_timing_model), whose clock to
# output arcs come out 5 to 8% later than the lane's own timing of the same path, and
# serve as the early delay too: lane R12's dr_data[55] arc is 236.6 ps at FF and 1.2 fF
# against 222.8 ps through its cells, and the model's pin capacitance slows the lane's
# clock driver by 4.5 to 6.6 ps. Flat timing of engine run T11 with R12 read hold at
# -7.0 ps (FF) and -7.5 ps (SS) from lane 4's dr_data into g_column[1].u_return, where
# these views read +10.6 and +24.5 ps. Early delays through the lanes are therefore
# derated to 0.85, which reads those two paths 6.0 and 6.2 ps under flat timing, so that
# hold at the registers that the lanes feed is repaired and judged with that margin.
set_timing_derate -cell_delay -early 0.85 [get_cells -filter "ref_name == fde_lane" *]

# MODE
# The test-mode bits are left free, so every path from a TAP register into the core is
# timed. The tester holds scan_en and the scan inputs low while it drives the TAP.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_in*]

# ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
# The lanes' Liberty views carry no transition limit on their pins, so without a limit of
# the design's own the nets between lanes and from the spine to lane pins went unchecked
# and unrepaired: engine run T9 read 1.57 ns at g_lane[3]'s ring_in[1] (from lane 2's
# ring_out, across the die) and over 0.6 ns at 40 more lane pins. The kit's cells carry
# 320 ps, and this holds the lane pins to the same.
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl

# KEYPOINT PORT
set_input_delay {*}[at_mean_arrival clk] -max 380 [get_ports {kp_valid kp_data*}]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports {kp_valid kp_data*}]
set_output_delay {*}[at_mean_arrival clk] -max 380 [get_ports kp_ready]
set_output_delay {*}[at_mean_arrival clk] -min 0 [get_ports kp_ready]

# PYRAMID PORT
set_input_delay {*}[at_mean_arrival clk] -max 470 [get_ports {pyr_req_ready pyr_rsp_*}]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports {pyr_req_ready pyr_rsp_*}]
set_output_delay {*}[at_mean_arrival clk] -max 470 [get_ports {pyr_req_valid pyr_req_addr*}]
set_output_delay {*}[at_mean_arrival clk] -min 0 [get_ports {pyr_req_valid pyr_req_addr*}]

# DESCRIPTOR PORT
set_input_delay {*}[at_mean_arrival clk] -max 425 [get_ports desc_tready]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports desc_tready]
set_output_delay {*}[at_mean_arrival clk] -max 425 [get_ports {desc_tvalid desc_tdata* desc_tlast desc_tuser*}]
set_output_delay {*}[at_mean_arrival clk] -min 0 [get_ports {desc_tvalid desc_tdata* desc_tlast desc_tuser*}]

# ALARM
set_output_delay {*}[at_mean_arrival clk] -max 425 [get_ports alarm*]
set_output_delay {*}[at_mean_arrival clk] -min 0 [get_ports alarm*]

# SCAN PORTS
# Outside shift nothing samples scan_out, which keeps the budget of the descriptor port.
set_output_delay {*}[at_mean_arrival clk] -max 425 [get_ports scan_out*]
set_output_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_out*]

# RING PORT
set_input_delay {*}[at_mean_arrival ring_clk] -max 3200 [get_ports ring_din*]
set_input_delay {*}[at_mean_arrival ring_clk] -min 0 [get_ports ring_din*]
set_output_delay {*}[at_mean_arrival ring_clk] -max 3200 [get_ports ring_dout*]
set_output_delay {*}[at_mean_arrival ring_clk] -min 0 [get_ports ring_dout*]

# TAP PORT
set_input_delay {*}[at_mean_arrival tap_tck] -max 20000 [get_ports {tap_tms tap_tdi}]
set_input_delay {*}[at_mean_arrival tap_tck] -min 0 [get_ports {tap_tms tap_tdi}]
# TDO is launched on the falling edge of TCK, so its 20 ns count from that edge.
set_output_delay {*}[at_mean_arrival tap_tck] -clock_fall -max 20000 [get_ports tap_tdo]
set_output_delay {*}[at_mean_arrival tap_tck] -clock_fall -min 0 [get_ports tap_tdo]

# RESETS
# The three reset ports are asynchronous. Each reaches only synchronizers, the scan-mode
# bypass that feeds the first reset register, and the TAP's asynchronous clears, so each
# is bounded by one clk period (TCK's half period for tap_trst_n) and has no hold check.
# The zero input delays only start the bounded paths. They take no reference pin: its
# latency would count at the start of a path that -ignore_clock_latency then bounds
# without it.
# The test-mode bits are free here, so the bypass also takes rst_n to the gates of
# kp_ready, pyr_req_valid and desc_tvalid, and those outputs follow the pin under this
# bound. In functional mode the gates take the synchronizer's register instead.
set_input_delay -clock clk 0 [get_ports {rst_n ring_rst_n}]
set_input_delay -clock tap_tck 0 [get_ports tap_trst_n]
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_max_delay 20000 -ignore_clock_latency -from [get_ports tap_trst_n]
set_false_path -hold -from [get_ports {rst_n ring_rst_n tap_trst_n}]

# CROSSINGS
# clk and ring_clk are asynchronous. Table transfers hold their data across a toggle
# handshake and status bits pass two-flop synchronizers, so every crossing is bounded by
# one clk period and has no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# tap_tck is asynchronous to clk. The MBIST start and done pass toggle synchronizers and the
# fail bits are read only after done has crossed, so these crossings take the same bound.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tap_tck]
set_max_delay 943 -ignore_clock_latency -from [get_clocks tap_tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tap_tck]
set_false_path -hold -from [get_clocks tap_tck] -to [get_clocks clk]

# The test-mode register changes only in Update-DR of TEST_MODE, and the tester lets at
# least one TCK period (40 ns) pass before it uses the new mode, so paths from the register
# are bounded by two clk periods instead of one. In the lanes MBIST mode enters a two-flop
# synchronizer. The paths that use a bit without one are the reset-synchronizer bypass and
# the alarm force_idle (scan mode), and the MBIST controller and the spine's alarm register
# (MBIST mode). The controller reads the bit only on a start, at least one instruction scan
# after the mode was written, and the alarm register takes the same value for either mode
# while the engine is idle.
set_max_delay 1886 -ignore_clock_latency -from [get_cells -filter "ref_name =~ DFF*" {u_tap/test_mode[*]*}] -to [get_clocks clk]
