source flow/lib/kit.tcl
source flow/lib/util.tcl
source flow/lib/eco.tcl
source flow/engine/long_routes.tcl

set out $::env(BUILD)/engine
set stage $::env(STAGE)
set_thread_count $::env(THREADS)
source flow/engine/views.tcl
# A global-route stage resumed after a GRT-0183 stop (below) reads the database saved there.
set resume [expr {[info exists ::env(GRT_RESUME)] ? $::env(GRT_RESUME) : 0}]
if {$resume} {
  read_db $out/grt_resume.odb
} else {
  read_db $out/[dict get {grt cts routed grt final eco} $stage].odb
}
set ::clock_tree_built 1
read_sdc_without constraints/engine/func.sdc set_case_analysis
constrain_scan_ports

source $kit_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL*}
set signal_layers M2-M7
set_routing_layers -signal $signal_layers -clock M4-M7
# The spine holds some 3,000 hold buffers on the port buses (min input delay 0), and
# at 0.25 the first route overflowed on M6 (4,681). Congestion is reported, not fatal,
# so that detailed routing can judge it.
set_global_routing_layer_adjustment $signal_layers 0.15

# REPAIR PASS ON GLOBAL ROUTES
# The repairs reroute the nets they change incrementally. The global router's 3D maze
# route can stop there on an empty heap (GRT-0183, a known fault of the router): the
# repaired RTL's first placement stopped so in the first repair_design, on u_tap/net5428,
# where T18's placement of the RTL before it had passed. The router's data are not usable
# after that stop in the same session: a pass on placement estimates there, and a full
# global route, stopped on GRT-0171 with routes missing on hundreds of pins. The database
# is therefore saved and the stage goes on in a new session, which does that pass and the
# ones after it on placement estimates, so that nothing reroutes incrementally there; its
# full global routes judge the long routes as usual.
proc repair_pass {} {
  repair_design -slew_margin 15 -cap_margin 10
  repair_timing -setup -setup_margin 0 -repair_tns 100
  repair_hold -hold_margin 10
  repair_design -slew_margin 15 -cap_margin 10
}

proc repair_on_routes {pass} {
  global out
  if {$::resume && $pass >= $::resume} {
    puts "grt: pass $pass on placement estimates in a new session"
    estimate_parasitics -placement
    repair_pass
    return
  }
  if {[catch {repair_pass} message]} {
    if {![string match *GRT-0183* $message] || $::resume} {
      error $message
    }
    puts "grt: repair pass $pass stopped on $message; the stage goes on in a new session"
    write_db $out/grt_resume.odb
    exec env GRT_RESUME=$pass STAGE=grt \
      openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/engine/route.tcl >@stdout 2>@stderr
    file delete $out/grt_resume.odb
    exit 0
  }
}

switch $stage {
  grt {
    set ::grt_options {-critical_nets_percentage 10 -resistance_aware -allow_congestion}
    if {$resume} {
      pin_access
    }
    if {!$resume} {
      # TREE-STAGE HOLD BUFFERS
      # The spine had no room for the 3,261 hold buffers of the tree stage, which sit on
      # the port buses (minimum input delay 0). Legalization spread their chains over
      # hundreds of micrometres, with 800 ps slews. They are removed, and hold is repaired
      # once on routed wires, with the kit's delay cells, so fewer cells are needed.
      set hold_buffers {}
      foreach inst [[ord::get_db_block] getInsts] {
        if {[string match hold* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
          lappend hold_buffers [$inst getName]
        }
      }
      if {[llength $hold_buffers]} {
        remove_buffers {*}$hold_buffers
      }
      puts "grt: removed [llength $hold_buffers] hold buffers"
      detailed_placement

      # GLOBAL ROUTE
      # Resistance-aware and timing-driven for the worst 10% of nets (::grt_options above),
      # which the router moves to the upper, less resistive layers. With the plain router,
      # run T10's placement (lane pins held to the slew limit) read -50.2 ps of setup on its
      # global routes after both repair passes, on the reset paths from rst_n (south centre)
      # to desc_tvalid (east edge), pyr_req_valid and kp_ready (west edge), through wires on
      # M2 and M3 with 170 to 223 ps of slew between the BUFx16f repeaters; the same
      # database routed this way read +16.9 ps (desc_tvalid 568 ps to 425 ps), in 83 s a
      # route on 4 threads.
      pin_access
      global_route {*}$::grt_options -congestion_report_file $out/reports/congestion.rpt -verbose
      estimate_parasitics -global_routing
      puts "grt: before repair"
      report_worst_slack -max
      report_worst_slack -min
    }

    # REPAIR ON ROUTED WIRES
    # Slew is repaired again after hold, whose cells load nets that the first pass saw
    # without them. T5, with one pass before hold, left 33 slew misses (0.538 ns at worst).
    # The engine is routed globally again in full after the repair (about 20 s), not
    # incrementally: with the port buffers of T7, the incremental route's end stopped on
    # GRT-0228 (an edge usage of 65535 against 3,300 at gcell 563, 1).
    if {$resume <= 1} {
      repair_on_routes 1
      detailed_placement
      check_placement -verbose
      route_and_split $out/reports/congestion_repaired.rpt $out/grt.guide 3

      # SECOND PASS ON THE NEW ROUTES
      # The repairs above judge the nets that they change by estimates, and the new routes
      # differ: T7's first pass ended at -34.4 ps of setup and 0.49 ns of slew on the wire
      # buffers of u_ring_master/u_node after the full route. A second pass on the new
      # routes, with the same margins, and a last full route.
      estimate_parasitics -global_routing
      puts "grt: after the first pass"
      report_worst_slack -max
      report_worst_slack -min
    }
    repair_on_routes 2
    detailed_placement
    check_placement -verbose
    route_and_split $out/reports/congestion_repaired.rpt $out/grt.guide 2
    global_connect
    save_stage grt

    estimate_parasitics -global_routing
  }

  routed {
    # DETAILED ROUTE
    # T6 reached 0 violations in 8 passes; T7 held 2 to 3 from its 14th pass to its 48th
    # (stopped). Past 32 passes the violations left get their nets routed again
    # (route_leftovers, flow/lib/eco.tcl).
    detailed_route -output_drc $out/reports/route_drc.rpt -droute_end_iter 32 -verbose 1
    route_leftovers $out/reports/route_drc.rpt 3 24
    check_antennas -report_file $out/reports/route_antennas.rpt

    # FILL
    filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
    check_placement -verbose
    global_connect
    save_stage routed

    # EXTRACTION
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $out/routed.spef
    read_spef -corner slow $out/routed.spef
    read_spef -corner fast $out/routed.spef
  }

  final {
    # HAND-OFF
    source flow/lib/scan.tcl
    source flow/lib/floorplan.tcl
    write_def $out/final.def
    write_verilog $out/final.v
    file copy -force $out/eco.spef $out/final.spef
    set lanes [llength [find_macros fde_lane]]
    scan_write_chains $out/scan_chains.txt [expr {8 * $lanes + 4}] {scan_in[%d]} {scan_out[%d]} \
      $::env(BUILD)/lane/scan_chains.txt
    save_stage final
    read_spef -corner slow $out/final.spef
    read_spef -corner fast $out/final.spef
  }
}

source flow/lib/stage_report.tcl
stage_report constraints/engine/func.sdc $stage
