source flow/lib/kit.tcl
source flow/lib/util.tcl

set out $::env(BUILD)/lane
set stage $::env(STAGE)
set_thread_count $::env(THREADS)

# TIMING VIEWS
define_corners slow fast
foreach lib [concat [kit_cell_libs SS] [kit_macro_libs]] {
  read_liberty -corner slow $lib
}
foreach lib [concat [kit_cell_libs FF] [kit_macro_libs]] {
  read_liberty -corner fast $lib
}
read_db $out/[dict get {grt cts routed grt final routed} $stage].odb
set ::clock_tree_built 1
read_sdc_without constraints/lane/func.sdc set_case_analysis
constrain_scan_ports

source $kit_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL*}
set signal_layers M2-M6
set_routing_layers -signal $signal_layers -clock M4-M6
set_global_routing_layer_adjustment $signal_layers 0.25

switch $stage {
  grt {
    # CLOCK BUFFERS OFF THE RAIL STUBS
    # A clock buffer on a stub of rail at a macro row, fed from one side only, is moved
    # next to its stacks (flow/lib/eco.tcl; the lane grid section of the specification).
    # This is done here, before any net is routed: run R11's ECO round moved them on the
    # routed lane, and the ECO's reroute took clknet_leaf_7_clk (115 fF, the clocks of
    # banks 0 and 5) from M4 to M6 onto 86 um of M2 and M3, which put g_bank[5]'s rclk
    # 51 ps later at FF (wire 55 to 114 ps) and left hold at -15.9 ps into its raddr_in[4].
    source flow/lib/eco.tcl
    eco_move_clock_buffers 1.35
    detailed_placement
    check_placement -verbose

    # GLOBAL ROUTE
    # Timing-driven routing is off. With it, the router ran a full STA update of both
    # corners in every maze pass, and the reroute after hold repair stalled.
    pin_access
    global_route -critical_nets_percentage 0 -congestion_report_file $out/reports/congestion.rpt -verbose
    estimate_parasitics -global_routing
    puts "grt: before repair"
    report_worst_slack -max
    report_worst_slack -min

    # REPAIR ON ROUTED WIRES
    # Only the nets that repair touches are routed again, since a full reroute after
    # hold repair overflowed on M3.
    # Slew with 15% margin: R5 found one net at 0.376 ns against 0.32 after routing. Hold
    # with 15 ps: sign-off read the worst endpoint 9.6 ps under this margin after routing
    # (R5: -1.6 ps at FF from 8 ps here), and flat timing another 8.9 ps under the lane
    # alone (F1), so the lane keeps at least 6 ps of its own.
    global_route -start_incremental
    repair_design -slew_margin 15 -cap_margin 10
    repair_timing -setup -setup_margin 0 -repair_tns 100
    repair_hold -hold_margin 15
    repair_design -slew_margin 15 -cap_margin 10
    detailed_placement
    check_placement -verbose
    global_route -end_incremental -critical_nets_percentage 0 -congestion_report_file $out/reports/congestion_repaired.rpt

    # SECOND HOLD ROUND
    # The routes of the new hold cells take part of the margin back (+15.0 ps at repair,
    # +4.7 ps once they were routed), so hold is repaired once more on the new routes.
    estimate_parasitics -global_routing
    global_route -start_incremental
    repair_hold -hold_margin 15 -setup_margin 0
    repair_design -slew_margin 15 -cap_margin 10
    detailed_placement
    check_placement -verbose
    global_route -end_incremental -critical_nets_percentage 0 -congestion_report_file $out/reports/congestion_repaired2.rpt
    global_connect
    save_stage grt

    estimate_parasitics -global_routing
  }

  routed {
    # DETAILED ROUTE
    detailed_route -output_drc $out/reports/route_drc.rpt -droute_end_iter 64 -verbose 1
    # The kit LEFs carry no antenna rules, so this check finds nothing to measure.
    check_antennas -report_file $out/reports/route_antennas.rpt

    # FILL
    filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
    check_placement -verbose
    global_connect
    save_stage routed

    # EXTRACTION
    # One SPEF read into both corners, since the extraction rules have a single corner.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $out/routed.spef
    read_spef -corner slow $out/routed.spef
    read_spef -corner fast $out/routed.spef
  }

  final {
    # HAND-OFF
    source flow/lib/scan.tcl
    write_def $out/final.def
    write_verilog $out/final.v
    file copy -force $out/routed.spef $out/final.spef
    scan_write_chains $out/scan_chains.txt 8 {scan_in[%d]} {scan_out[%d]}
    save_stage final
    read_spef -corner slow $out/routed.spef
    read_spef -corner fast $out/routed.spef
  }
}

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
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
lassign [count_cells] cells area
puts [format "$stage cells: %d (%.1f um2, no taps, fill or macros)" $cells $area]
report_vt_mix
