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

    # SCAN ENABLE TO THE LANES
    # The six lane scan_en pins get a net of their own from the port buffer, apart from
    # the spine's 4,158 scan-enable loads. The flow times no setup from the scan inputs
    # (constrain_scan_ports), so repair_design alone shapes this net, and on one net it
    # chained 26 BUFx16f through the spine's loads: release build T13 brought scan_en to
    # lane 2 2,497.5 ps after the pin, where the lanes' shift constraints allow 500 ps,
    # and flat timing read -54.4 ps of shift setup at SS (run F5). With the branch, trial
    # T14 (T13's global placement, this stage and the next two) brought it to the lanes
    # 218.0 to 535.2 ps after the pin at placement.
    set se_pins [get_pins {g_lane*/scan_en}]
    set se_net [get_nets -of_objects [lindex $se_pins 0]]
    set se_driver ""
    foreach pin [get_pins -of_objects $se_net] {
      if {[get_property $pin direction] eq "output"} { set se_driver $pin }
    }
    if {$se_driver eq "" || [llength $se_pins] != [llength [find_macros fde_lane]]} {
      error "resized: scan_en reaches [llength $se_pins] lane pins, driver '$se_driver'"
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [[[sta::sta_to_db_pin $se_driver] getInst] getLocation] se_x se_y
    insert_buffer -net $se_net -load_pins $se_pins -buffer_cell BUFx16f_ASAP7_75t_R \
      -location [list [expr {double($se_x) / $dbu}] [expr {double($se_y) / $dbu + 2.0}]] \
      -buffer_name scan_en_lanes_ -net_name scan_en_lanes_net_
    puts "resized: [llength $se_pins] lane scan_en pins on a branch from [get_full_name $se_driver]"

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
