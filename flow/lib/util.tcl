# STAGE ORDER
set flow_stages {floorplan pdn gpl resized repaired placed}

proc previous_stage {stage} {
  global flow_stages
  set index [lsearch -exact $flow_stages $stage]
  if {$index < 1} {
    error "no stage before $stage"
  }
  return [lindex $flow_stages [expr {$index - 1}]]
}

# DATABASE OUTPUT
proc save_stage {stage} {
  global out
  write_db $out/$stage.odb.tmp
  file rename -force $out/$stage.odb.tmp $out/$stage.odb
}

# CELL COUNT
# Placed cells leave out taps, fill and macros, as the cell budget counts them.
proc count_cells {} {
  set cells 0
  set area 0.0
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  return [list $cells $area]
}

# CONSTRAINTS WITHOUT SOME COMMANDS
# The flow reads the functional SDC without its case analysis, so that scan_en and the
# test-mode nets get buffered and every mode's paths are seen by repair.
proc read_sdc_without {file commands} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  foreach command $commands {
    regsub -all -line "^$command .*\$" $text "" text
  }
  uplevel #0 $text
}

# THRESHOLD-VOLTAGE MIX
# Share of placed cells in each flavour, by the master's suffix (SLVT at most 35%).
proc report_vt_mix {} {
  set counts [dict create L 0 R 0 SL 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} continue
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} continue
    dict incr counts $flavour
    incr total
  }
  dict for {flavour count} $counts {
    puts [format "vt mix: %-2s %6d cells %5.1f%%" $flavour $count [expr {100.0 * $count / max(1, $total)}]]
  }
}

# SCAN PORTS IN THE FLOW
# The functional SDC holds scan_en and scan_in by case analysis, and the flow drops that
# case analysis, which left both ports without any delay: their hold into SI and SE pins was
# never repaired (lane run S3: -55.7 ps in shift at SS, engine T5: -103.1 ps). Shift times
# them from the mean clock arrival at the earliest, so the flow does too, at every corner it
# loads. Their setup belongs to shift (a 10 ns period), where sign-off judges it; at the
# functional period scan_en's tree to the clock gates would read -1.6 ns and stop every hold
# fix on its net. A chain may end on a ring_clk register, which shift times against the one
# tester clock: scan_out also gets a hold budget from ring_clk where that clock exists.
proc constrain_scan_ports {} {
  set inputs [get_ports {scan_en scan_in*}]
  set_input_delay {*}[at_mean_arrival clk] -min 0 $inputs
  set_input_delay {*}[at_mean_arrival clk] -max 500 $inputs
  set_false_path -setup -from $inputs
  if {[llength [get_clocks -quiet ring_clk]] > 0} {
    set_output_delay {*}[at_mean_arrival ring_clk] -min 0 -add_delay [get_ports scan_out*]
  }
}

# HOLD REPAIR WITH DELAY CELLS
# The kit's HB*xp67 delay cells mend hold with fewer cells than buffers, but repair_design
# takes any buffer that it may use as a repeater: engine run T9's ECO round drove 117 um of
# wire from a lane's scan_out pin with an HB1xp67 (576 ps of slew, -62.1 ps of setup at
# scan_out[10]). They are free only while hold is repaired.
proc repair_hold {args} {
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  repair_timing -hold {*}$args
  set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
}
