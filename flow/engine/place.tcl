source flow/engine/setup.tcl
source flow/lib/scan.tcl
source flow/lib/floorplan.tcl
source flow/lib/eco.tcl

set_global_routing_layer_adjustment $signal_layers 0.25

switch $stage {
  gpl {
    # GLOBAL PLACEMENT
    # Timing-driven mode stops inside its own repair_design on this netlist (RSZ-2008 on a
    # wire buffer, then the process exits), so the spine is placed for routability only
    # and timing is repaired in the stages that follow.
    global_placement -routability_driven -density $place_density

    # SCAN CHAINS
    # Four spine chains in placement order, after the eight of every lane.
    set lanes [llength [find_macros fde_lane]]
    scan_stitch 4 {scan_in[%d]} {scan_out[%d]} [expr {8 * $lanes}] 10.0

    global_connect

    estimate_parasitics -placement
    report_worst_slack -max
    report_tns
    save_stage gpl
  }

  resized {
    # PORT BUFFERS
    # A buffer between each port and the logic or lane pins behind it (sign-off's electrical
    # check; T6 left 112 ports bare, the scan and ring ports on lane pins among them).
    eco_buffer_ports BUFx2_ASAP7_75t_R
    estimate_parasitics -placement
    repair_design
    global_connect
    report_core_utilization
    save_stage resized
  }

  repaired {
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    global_connect
    report_worst_slack -max
    report_tns
    save_stage repaired
  }

  placed {
    detailed_placement
    optimize_mirroring
    check_placement -verbose

    estimate_parasitics -placement
    report_worst_slack -max
    report_tns
    report_core_utilization
    lassign [count_cells] cells area
    puts [format "placed cells: %d (%.1f um2, no taps, fill or macros)" $cells $area]
    report_vt_mix
    report_cell_usage

    write_def $out/placed.def
    save_stage placed
  }
}
