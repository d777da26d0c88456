source flow/lib/kit.tcl
source flow/lib/util.tcl

set out $::env(BUILD)/lane
set_thread_count $::env(THREADS)

# TIMING VIEWS
# Setup is repaired at SS and hold at FF, with both corners in one session.
define_corners slow fast
foreach lib [concat [kit_cell_libs SS] [kit_macro_libs]] {
  read_liberty -corner slow $lib
}
foreach lib [concat [kit_cell_libs FF] [kit_macro_libs]] {
  read_liberty -corner fast $lib
}
read_db $out/placed.odb
read_sdc_without constraints/lane/func.sdc set_case_analysis
constrain_scan_ports

source $kit_dir/setRC.tcl
source flow/lane/clock.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL*}
set_routing_layers -signal M2-M6 -clock M4-M6

# CLOCK TREE
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L
detailed_placement

# CONSTRAINTS ON THE TREE
# Port delays refer to the mean register arrival, which exists only now, so the SDC is
# read again with the tree marked as built.
set ::clock_tree_built 1
read_sdc_without constraints/lane/func.sdc set_case_analysis
constrain_scan_ports
estimate_parasitics -placement

# GATED BRANCHES
source flow/lib/tree.tcl
balance_clock_gates clk BUFx2_ASAP7_75t_L 20.0 8
balance_clock_gates ring_clk BUFx2_ASAP7_75t_L 20.0 8
detailed_placement
estimate_parasitics -placement

puts "cts: before repair"
report_worst_slack -max
report_worst_slack -min

# REPAIR
# Hold is mended with the kit's delay cells too, which need fewer cells than buffers.
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_hold -hold_margin 10
detailed_placement
check_placement -verbose
global_connect
save_stage cts

estimate_parasitics -placement

# FUNCTIONAL MODE
# The flow leaves the mode pins free, so every mode's paths are repaired. Reports below
# hold them as the functional SDC does.
puts "all modes: worst setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, worst hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
set handle [open constraints/lane/func.sdc]
foreach line [split [read $handle] "\n"] {
  if {[string match "set_case_analysis *" $line]} {
    eval $line
  }
}
close $handle

# REPORTS
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_clock_latency -clocks clk -scenes slow
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
lassign [count_cells] cells area
puts [format "cts cells: %d (%.1f um2, no taps, fill or macros)" $cells $area]
report_vt_mix
