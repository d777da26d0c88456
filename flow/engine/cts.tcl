source flow/lib/kit.tcl
source flow/lib/util.tcl
source flow/lib/tree.tcl

set out $::env(BUILD)/engine
set_thread_count $::env(THREADS)
source flow/engine/views.tcl
read_db $out/placed.odb
read_sdc_without constraints/engine/func.sdc set_case_analysis
constrain_scan_ports

source $kit_dir/setRC.tcl
source flow/engine/clock.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL*}
set_routing_layers -signal M2-M7 -clock M4-M7

# TRUNKS
# The tree builder left alone put the lanes on its macro tree and delayed the whole spine
# by their insertion (run T1), and balanced without them it left the spine 644 to 937 ps
# late with 193 ps of skew (run T5). The trunks of all three clocks are therefore built
# from the floorplan, and the tree builder builds only below their taps.
source flow/lib/floorplan.tcl
source flow/engine/trunk.tcl
detailed_placement

# TREES BELOW THE TAPS
# Only the listed nets get a tree: every tap and gated net, and the net behind the TDO
# inverter.
repair_clock_inverters
foreach net [lsearch -all -inline $tap_nets tap_tck_register_tap*] {
  foreach iterm [[$block findNet $net] getITerms] {
    if {[$iterm isOutputSignal] || ![regexp {^(INV|BUF)} [[[$iterm getInst] getMaster] getName]]} continue
    lappend tap_nets [[[[$iterm getInst] findITerm Y] getNet] getName]
  }
}
# The names go as one plain string: the tree builder splits it at spaces and would keep
# the braces that a Tcl list puts around names with escaped brackets (CTS-0056). Its
# long-wire repair is left off, since it would put repeaters on the trunk's own wires.
clock_tree_synthesis -clk_nets [join $tap_nets " "] -sink_clustering_enable \
  -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L

# STRAY SINKS
# The tree builder can leave a register on a net that also drives the next level's
# buffers, one buffer short of its leaf level: repaired T18's
# g_column[0].u_stage/bist_addr_out[0] sat on clknet_2_0_0 of register tap 1 and took clk
# at 547 ps at SS, where the other 4,158 spine registers took it at 567 to 614 ps, so the
# spine's skew read 67.1 ps against the 60 ps bar. Each such register gets a buffer of
# the tree's cell at its clock pin, the leaf level that it lacks.
proc stray_sinks {buffer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set strays {}
  foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} continue
    set buffers 0
    set registers {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]] -filter direction==input] {
      set iterm [sta::sta_to_db_pin $pin]
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        incr buffers
      } elseif {[$master isSequential] && [string match *DF* [$master getName]]} {
        lappend registers [list $pin $iterm]
      }
    }
    if {$buffers && [llength $registers]} { lappend strays {*}$registers }
  }
  set count 0
  foreach entry $strays {
    lassign $entry pin iterm
    set box [$iterm getBBox]
    set net [get_nets -of_objects $pin]
    incr count
    insert_buffer -buffer_cell $buffer -net $net -load_pins [list $pin] \
      -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
      -buffer_name "clk_stray_$count" -net_name "clk_stray_${count}_net"
    puts "stray sinks: [get_full_name $pin] on [get_full_name $net] gets clk_stray_$count"
  }
  puts "stray sinks: $count registers given a leaf buffer"
}
estimate_parasitics -placement
stray_sinks BUFx12_ASAP7_75t_L
detailed_placement

set ::clock_tree_built 1
read_sdc_without constraints/engine/func.sdc set_case_analysis
constrain_scan_ports
estimate_parasitics -placement

# BALANCE
# Register taps, clock gates and lane taps meet the latest of them, with a lane's
# registers counted at its pin arrival plus its insertion delay.
balance_trunk clk [dict merge $spine_groups $lane_groups] clk_trunk_split/A BUFx4_ASAP7_75t_L 30.0 12
balance_trunk ring_clk $ring_groups ring_clk_register_tap/A BUFx4_ASAP7_75t_L 30.0 12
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
