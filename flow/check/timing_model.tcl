source flow/lib/kit.tcl
source flow/check/parasitics.tcl

set side $::env(MODEL_SIDE)
set corner $::env(MODEL_CORNER)
sta::suppress_msg 1212

# DESIGN
# flat: both netlists, every lane copy linked. model: a wrapper around the engine's Liberty,
# with its early view for min paths where there is one.
foreach lib [concat [kit_cell_libs $corner] [kit_macro_libs]] {
  read_liberty $lib
}
if {$side eq "flat"} {
  read_verilog $::env(MODEL_ENGINE_NETLIST)
  read_verilog $::env(MODEL_LANE_NETLIST)
  link_design fde_engine
  set lane_count [expr {([llength [get_ports scan_in*]] - 4) / 8}]
  set linked 0
  for {set index 0} {$index < $lane_count} {incr index} {
    set instance [sta::find_instance "g_lane\[$index\].u_lane"]
    if {$instance ne "NULL" && ![$instance is_leaf]} {
      incr linked
    }
  }
  puts "MODEL lanes $lane_count $linked"
  if {$::env(MODEL_ENGINE_SPEF) ne ""} {
    read_level_spef $::env(MODEL_ENGINE_SPEF)
    for {set index 0} {$index < $lane_count} {incr index} {
      read_level_spef $::env(MODEL_LANE_SPEF) -path "g_lane\[$index\].u_lane"
    }
    puts "MODEL unannotated [llength [unannotated_pins $::env(MODEL_OUT).unannotated]]"
  }
} else {
  if {$::env(MODEL_EARLY_LIBERTY) eq ""} {
    read_liberty $::env(MODEL_LIBERTY)
  } else {
    read_liberty -max $::env(MODEL_LIBERTY)
    read_liberty -min $::env(MODEL_EARLY_LIBERTY)
  }
  read_verilog $::env(MODEL_WRAPPER)
  link_design fde_engine_top
}

# CONDITIONS OF THE MODEL
# The clocks of the functional SDC with their tree propagated, and neither uncertainty, derates
# nor port delays, as write_timing_model leaves them out. Data inputs get the SDC's driving
# cell and outputs its load on both sides, so that the model's tables are read where flat
# timing is.
set handle [open $::env(MODEL_SDC)]
foreach line [split [read $handle] "\n"] {
  if {[string match "create_clock *" $line]} {
    eval $line
  }
}
close $handle
set_propagated_clock [all_clocks]
set clock_names [lmap clock [all_clocks] {get_full_name $clock}]
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_names} {
    lappend data_inputs $port
  }
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_load 4 [all_outputs]

proc ps {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}

# Delay of a path from its input port, or from the launching edge of a clock whose waveform
# is the default one (rise at 0, fall at half the period).
proc delay {path_end {clock ""} {edge rise}} {
  if {$clock eq ""} {
    set launch [[[$path_end path] start_path] arrival]
  } else {
    set launch [expr {$edge eq "rise" ? 0.0 : [sta::time_ui_sta [get_property $clock period]] / 2}]
  }
  return [expr {[$path_end data_arrival_time] - $launch}]
}

# ARCS BY CLOCK
# Each clock in turn, so that no path pairs two clocks. Outputs first, from the clock's
# edges; then input to output paths (once); then inputs to the clock's registers, as
# data delay less clock latency plus the check (setup), or the reverse (hold).
set first 1
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set_output_delay 0 -clock $name [all_outputs]
  foreach port [all_outputs] {
    set port_name [get_full_name $port]
    foreach edge {rise fall} {
      foreach {check side} {max late min early} {
        foreach path_end [find_timing_paths -${edge}_from $clock -to $port -path_delay $check \
                            -group_path_count 1 -endpoint_path_count 1] {
          puts "MODEL output $port_name $name $edge $side [ps [delay $path_end $clock $edge]]"
        }
      }
    }
  }

  set_input_delay 0 -clock $name $data_inputs
  if {$first} {
    foreach port $data_inputs {
      foreach path_end [find_timing_paths -from $port -to [all_outputs] -path_delay max \
                          -group_path_count 10000 -endpoint_path_count 1] {
        puts "MODEL through [get_full_name $port] [get_full_name [$path_end pin]] [ps [delay $path_end]]"
      }
    }
    set first 0
  }
  unset_output_delay [all_outputs]

  # One query first, since most inputs reach the registers of one clock only.
  foreach port $data_inputs {
    set port_name [get_full_name $port]
    if {![llength [find_timing_paths -from $port -to $clock -path_delay min_max -group_path_count 1 \
                     -endpoint_path_count 1]]} continue
    foreach edge {rise fall} {
      foreach {check side} {max setup min hold} {
        foreach path_end [find_timing_paths -${edge}_from $port -to $clock -path_delay $check \
                            -group_path_count 1 -endpoint_path_count 1] {
          if {![$path_end is_check] && ![$path_end is_gated_clock]} continue
          set latency [$path_end target_clk_delay]
          set data [delay $path_end]
          set margin [expr {$check eq "max" ? $data - $latency + [$path_end margin] : $latency - $data + [$path_end margin]}]
          puts "MODEL input $port_name $name $edge $side [ps $margin] [get_full_name [$path_end pin]]"
        }
      }
    }
  }
  unset_input_delay $data_inputs
}
puts "MODEL done"
