source flow/lib/kit.tcl
source flow/lib/util.tcl
source flow/lib/eco.tcl
source flow/lib/eco_route.tcl

set out $::env(BUILD)/engine
set_thread_count $::env(THREADS)

# PHASES
# round1 repairs the routed engine and has its detailed route run in sessions of its own
# (flow/lib/eco_route.tcl); finish fills, saves the stage and extracts, in a new session.
set phase [expr {[info exists ::env(ECO_PHASE)] ? $::env(ECO_PHASE) : "round1"}]
set input [expr {$phase eq "round1" ? "$out/routed.odb" : $::env(ECO_INPUT)}]

# ECO ROUND ON THE ROUTED ENGINE
# Hold and slew misses that show only on the routed wires, mended with the flow's own
# extraction (routed.spef), so that a clean build repeats this round without a sign-off
# run before it. Engine run T6 had none of this round: its sign-off read hold -28.2 ps at
# FF in tap mode (tap_tck's test_mode into a ring_clk register, which the flow's view with
# the mode pins free showed at -28.2 ps too, after +9.7 ps at global route) and three pins
# at 0.448 ns slew at SS.
source flow/engine/views.tcl
read_db $input
set ::clock_tree_built 1
read_sdc_without constraints/engine/func.sdc set_case_analysis
constrain_scan_ports

source $kit_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL*}
set signal_layers M2-M7
set_routing_layers -signal $signal_layers -clock M4-M7
set_global_routing_layer_adjustment $signal_layers 0.15

if {$phase eq "round1"} {
read_spef -corner slow $out/routed.spef
read_spef -corner fast $out/routed.spef

puts "eco: before repair"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# REPAIR
# Loads that the routed wires leave at 90% of the slew limit get their own buffer, any
# port still on logic gets one, the rest of slew with 10% margin, setup to a 10 ps margin,
# and hold with 10 ps.
eco_begin
eco_split_slow_loads 288 BUFx4f_ASAP7_75t_R
eco_buffer_ports BUFx2_ASAP7_75t_R
repair_design -slew_margin 10
repair_timing -setup -setup_margin 10
repair_hold -hold_margin 10 -setup_margin 0
eco_end $out/reports/eco_changes.txt

# REROUTE
# The clock nets' non-default rule is taken off first. Read again in a new session, the
# routed engine of run T15 showed 252 M1 and M2 spacing violations between the clock-gate
# roots and tap nets and the rails before any change, and none in 70% of a pass with the
# rule off. The router could not clear them in 64 passes, and the first route, which kept
# the rule, had left none.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
eco_route_round $out/reports/eco_drc.rpt 3 $out/eco_round.odb $out/logs/eco_route1 $signal_layers M4-M7 0.15
eco_next_phase flow/engine/eco.tcl finish $out/eco_round.odb
exit
}

# FINISH
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
check_placement -verbose
global_connect
save_stage eco
file delete $out/eco_round.odb

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out/eco.spef
read_spef -corner slow $out/eco.spef
read_spef -corner fast $out/eco.spef

puts "eco: after repair"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
lassign [count_cells] cells area
puts [format "eco cells: %d (%.1f um2, no taps, fill or macros)" $cells $area]
