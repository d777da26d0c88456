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

# CLOCK TREE
# The lanes' clock pins carry their insertion delay in the views (max_clock_tree_path),
# so the tree reaches them that much ahead of the spine registers.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L
detailed_placement

set ::clock_tree_built 1
read_sdc_without constraints/engine/func.sdc set_case_analysis
estimate_parasitics -placement

# GATED BRANCHES
balance_clock_gates clk BUFx2_ASAP7_75t_L 20.0 8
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
