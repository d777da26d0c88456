source flow/lane/setup.tcl
source flow/lib/scan.tcl
source flow/lib/floorplan.tcl

set_global_routing_layer_adjustment $signal_layers 0.25

switch $stage {
  gpl {
    # PINS
    # Pins follow a first placement made without them, still on the south edge only.
    global_placement -skip_io -density $place_density
    place_pins -hor_layers M4 -ver_layers $pin_layer_vertical \
      -exclude left:* -exclude right:* -exclude top:*

    # GLOBAL PLACEMENT
    global_placement -timing_driven -routability_driven -density $place_density

    # SCAN CHAINS
    # Eight chains in placement order, along 10 um bands.
    scan_stitch 8 {scan_in[%d]} {scan_out[%d]} 0 10.0

    global_connect

    estimate_parasitics -placement
    report_worst_slack -max
    report_tns
    save_stage gpl
  }

  resized {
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
