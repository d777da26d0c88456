source flow/lib/kit.tcl
source flow/lib/util.tcl
source flow/lib/eco.tcl
source flow/lib/eco_route.tcl
source flow/lib/scan_out.tcl

set out $::env(BUILD)/lane
set_thread_count $::env(THREADS)

# PHASES
# The round runs in sessions: round1 (the repair on the routed lane), round2 (the second
# hold round on round1's routes) and finish (fill, the stage's database and extraction),
# each on the database that the one before it wrote, with the detailed routes in sessions
# of their own between them (flow/lib/eco_route.tcl).
set phase [expr {[info exists ::env(ECO_PHASE)] ? $::env(ECO_PHASE) : "round1"}]
set input [expr {$phase eq "round1" ? "$out/routed.odb" : $::env(ECO_INPUT)}]

# TIMING VIEWS
# Setup at SS and hold at FF, both with the routed lane's own extraction, so that a clean
# build repeats this round without a sign-off run before it.
define_corners slow fast
foreach lib [concat [kit_cell_libs SS] [kit_macro_libs]] {
  read_liberty -corner slow $lib
}
foreach lib [concat [kit_cell_libs FF] [kit_macro_libs]] {
  read_liberty -corner fast $lib
}
read_db $input
set ::clock_tree_built 1
# FUNCTIONAL MODE AND SCAN PORTS
# As in the flow: mode pins free, scan port hold from the shift budget. Hold between clk
# and ring_clk is false only into D pins, as in shift (flow/lib/scan_out.tcl), so that
# scan_out[7], which chain 7 drives from a ring_clk register, is held against clk.
read_sdc_without constraints/lane/func.sdc {set_case_analysis {set_false_path -hold -from \[get_clocks}}
narrow_crossing_hold
constrain_scan_ports

source $kit_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL*}
# Hold is mended with the kit's delay cells (repair_hold, flow/lib/util.tcl).
set signal_layers M2-M6
set_routing_layers -signal $signal_layers -clock M4-M6
set_global_routing_layer_adjustment $signal_layers 0.25

# ROUND 1
if {$phase eq "round1"} {
read_spef -corner slow $out/routed.spef
read_spef -corner fast $out/routed.spef

puts "eco: before repair"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# REPAIR
# Loads that the routed wires leave at 90% of the slew limit split off (R7: nine SE pins at
# 0.331 ns that repair_design's estimate missed), a buffer at each port that met logic
# (R7: 9 ports), then slew with 10% margin on the rest, setup where the port buffers cost it, and hold with
# 10 ps, since sign-off's extraction read 1.6 ps worse at FF than the flow's on the worst
# endpoint. R8, the first run of this round, left setup at -9.9 ps on the flow's
# extraction (lane_id[1] through its new BUFx2 into a bank's wdata, repaired to +13 ps on
# estimated wires) and scan_out[7] at -28.4 ps of hold, which repair_timing did not mend:
# the port buffers are BUFx4f now, setup is repaired to a 20 ps margin, and delay cells
# go in front of output ports that still miss hold. R9 repaired hold to 10 ps in the
# round's view, where the nets that the round changes carry no parasitics (EST-0027), and
# read +3.5 ps on its new extraction (pb_data_q[170] into u_patch_writer/second_data[42]),
# under the 6 ps that the lane keeps for flat timing, so hold is repaired to 15 ps.
# Clock buffers leave the rail stubs at macro rows in the global-route stage
# (flow/lane/route.tcl), before any clock net is routed, no longer here.
eco_begin
eco_split_slow_loads 288 BUFx4f_ASAP7_75t_R
eco_buffer_ports BUFx4f_ASAP7_75t_R
repair_design -slew_margin 10
repair_timing -setup -setup_margin 20
repair_hold -hold_margin 15 -setup_margin 0
eco_hold_ports 15 {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R} 4

eco_end $out/reports/eco_changes.txt

# REROUTE
# The clock nets' non-default rule is taken off first, as in the engine's round
# (flow/engine/eco.tcl). In the repairs' build at 0add3f3 the round's route after a
# DRT-1231 stop held 468 violations, most between the clock-gate outputs of u_sample_regs
# and u_kernel_regs and the rails on M1 and M2, which the first route, keeping the rule,
# had left clean; with the rule off the same route held 192, none on a clock net, which
# flow/lib/eco_route.tcl explains.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
eco_route_round $out/reports/eco_drc.rpt 3 $out/eco_round.odb $out/logs/eco_route1 $signal_layers M4-M6 0.25
eco_next_phase flow/lane/eco.tcl round2 $out/eco_round.odb
exit
}

# ROUND 2
# The round's database is extracted in a session of its own (flow/lib/extract.tcl), since an
# extraction in a session that saves the database would drop the router's patches from it.
if {$phase eq "round2"} {
if {[catch {exec env EXTRACT_ODB=$input EXTRACT_SPEF=$out/eco_round.spef \
              openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/lib/extract.tcl \
              > $out/logs/eco_extract.log 2>@1} message]} {
  error "eco: the round's extraction failed ($message), see $out/logs/eco_extract.log"
}
read_spef -corner slow $out/eco_round.spef
read_spef -corner fast $out/eco_round.spef

# SECOND HOLD ROUND
# The round repairs blind on the nets that it changes (EST-0027): R12 read +3.5 ps at FF
# after the repair to 15 ps, from pb_data_q[96]/QN straight into bist_clear_q/SI, a path
# that the round left alone but whose net _234_ it split (its other load got a hold cell),
# so that QN drove less wire. R9 had read the same +3.5 ps after a repair to 10 ps. Where
# the new extraction leaves hold under 10 ps (the 6 ps that the lane keeps for flat timing
# and 4 for the second round's own routes), hold is repaired once more on it, and only the
# nets of that round are routed again.
set hold_ps [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: hold after the first round %.2f ps" $hold_ps]
if {$hold_ps < 10} {
  # A new session has no global routes of the untouched nets, so the round's incremental
  # route would see an empty grid: the whole lane is routed globally first. Nets that keep
  # their wires are not routed again in detail.
  global_route -critical_nets_percentage 0
  eco_begin
  repair_hold -hold_margin 15 -setup_margin 0
  eco_hold_ports 15 {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R} 4
  eco_end $out/reports/eco_changes2.txt
  eco_route_round $out/reports/eco_drc2.rpt 3 $out/eco_round2.odb $out/logs/eco_route2 $signal_layers M4-M6 0.25
  eco_next_phase flow/lane/eco.tcl finish $out/eco_round2.odb
} else {
  eco_next_phase flow/lane/eco.tcl finish $input
}
exit
}

# FINISH
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
check_placement -verbose
global_connect
save_stage eco
file delete $out/eco_round.odb $out/eco_round2.odb

# EXTRACTION
# After the database is saved, as in the routed stage.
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
