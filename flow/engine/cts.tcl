source flow/lib/kit.tcl
source flow/lib/util.tcl
source flow/lib/tree.tcl

set out $::env(BUILD)/engine
set_thread_count $::env(THREADS)
source flow/engine/views.tcl
read_db $out/placed.odb
read_sdc_without constraints/engine/func.sdc set_case_analysis

source $kit_dir/setRC.tcl
source flow/engine/clock.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL*}
set_routing_layers -signal M2-M7 -clock M4-M7

# SPINE TREE
# With the lanes on its macro tree, the tree builder delayed the whole spine by the
# lanes' insertion (17 delay buffers, 830 ps at SS) and left the gates 280 ps apart.
# The lane clock pins are therefore taken off before the tree is built.
source flow/lib/floorplan.tcl
set lane_pins [detach_block_clocks fde_lane {clk ring_clk}]
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L
detailed_placement

set ::clock_tree_built 1
read_sdc_without constraints/engine/func.sdc set_case_analysis
estimate_parasitics -placement

# GATED BRANCHES
balance_clock_gates clk BUFx2_ASAP7_75t_L 20.0 8

# LANE TREES
# Each lane clock pin must lead the spine registers by the lane's own insertion delay,
# the midpoint of its view's clock tree path at SS.
set lane_lib $::env(BUILD)/lane/views/fde_lane_ss.lib
foreach clock {clk ring_clk} {
  set net [attach_block_clocks $lane_pins $clock BUFx24_ASAP7_75t_L]
  # The tree builder stops on this net (CTS-0065, a wire longer than its tables), so
  # the long wires get repeaters instead.
  estimate_parasitics -placement
  repair_clock_nets -max_wire_length 80
  detailed_placement
  estimate_parasitics -placement
  balance_block_clocks $clock $net [block_insertion $lane_lib $clock] BUFx4_ASAP7_75t_L 20.0 16
}
detailed_placement
estimate_parasitics -placement

puts "cts: before repair"
report_worst_slack -max
report_worst_slack -min

# REPAIR
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 8
detailed_placement
check_placement -verbose
global_connect
save_stage cts

estimate_parasitics -placement
source flow/lib/stage_report.tcl
stage_report constraints/engine/func.sdc cts
