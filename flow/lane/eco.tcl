source flow/lib/kit.tcl
source flow/lib/util.tcl
source flow/lib/eco.tcl

set out $::env(BUILD)/lane
set_thread_count $::env(THREADS)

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
read_db $out/routed.odb
set ::clock_tree_built 1
# FUNCTIONAL MODE AND SHIFT PORTS
# Sign-off's functional SDC, case analysis included, except that scan_en and scan_in stay
# free: the functional mode holds them, the flow never repaired their hold, and run R5 found
# scan_in[5] at -44.6 ps and scan_en at -26.5 ps in shift (FF). Shift times both from the mean
# clock arrival at the earliest, as below. The lane has no clock mux (scan_en drives the clock
# gates' SE pins only), so its trees are the same in both modes.
set handle [open constraints/lane/func.sdc]
set text [read $handle]
close $handle
set held [regsub -all -line {^set_case_analysis 0 \[get_ports (scan_en|scan_in\*)\]$} $text "" text]
if {$held != 2} {
  error "eco: expected the two scan port lines of case analysis in func.sdc, found $held"
}
uplevel #0 $text
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports {scan_en scan_in*}]
set_input_delay {*}[at_mean_arrival clk] -max 500 [get_ports {scan_en scan_in*}]
# Their setup belongs to shift (5.5 ns of a 10 ns period), where sign-off judges it. At the
# functional period scan_en's buffer chain to the clock gates reads -1.6 ns, which would
# stop every hold fix on the scan_en net.
set_false_path -setup -from [get_ports {scan_en scan_in*}]

source $kit_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL*}
# Hold is mended with the kit's delay cells, which need fewer cells than buffers.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set signal_layers M2-M6
set_routing_layers -signal $signal_layers -clock M4-M6
set_global_routing_layer_adjustment $signal_layers 0.25
read_spef -corner slow $out/routed.spef
read_spef -corner fast $out/routed.spef

puts "eco: before repair"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# REPAIR
# Slew with 10% margin (R5: one net at 0.376 ns against 0.32) and hold with 10 ps, since
# sign-off's extraction read 1.6 ps worse at FF than the flow's on the worst endpoint.
eco_begin
repair_design -slew_margin 10
repair_timing -hold -hold_margin 10 -setup_margin 0

# SCAN_OUT[7]
# Chain 7 ends on a ring_clk register, whose path to scan_out[7] the functional SDC does not
# hold against clk (run R5: shift output hold -1.0 ps at FF). One delay cell goes ahead of the
# port; the net must drive nothing else.
set port [[ord::get_db_block] findBTerm {scan_out[7]}]
set net [$port getNet]
if {[llength [$net getITerms]] != 1} {
  error "eco: scan_out\[7\] net [$net getName] has [llength [$net getITerms]] cell pins, expected its driver alone"
}
insert_buffer -net [get_nets [$net getName]] -buffer_cell HB2xp67_ASAP7_75t_R -buffer_name eco_hold_scan_out_7
eco_end $out/reports/eco_changes.txt

# REROUTE
detailed_route -output_drc $out/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
check_placement -verbose
global_connect
save_stage eco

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
