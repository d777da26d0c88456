source flow/lib/kit.tcl
source flow/lib/util.tcl
source flow/check/parasitics.tcl

set out $::env(BUILD)/engine
set corner $::env(CORNER)
set lower [string tolower $corner]
sta::suppress_msg 1212

proc data_inputs {} {
  set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
  set ports {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend ports $port
    }
  }
  return $ports
}

proc write_input_transitions {file} {
  set handle [open $file w]
  foreach port [data_inputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set slew [get_property $port slew_max_$edge]
      if {![string is double -strict $slew] || $slew <= 0} {
        error "input transitions: no $edge transition at $name"
      }
      puts $handle [format "set_input_transition -max -%s %.3f \[get_ports {%s}\]" $edge $slew $name]
    }
  }
  close $handle
}

# DESIGN
# Lane copies are read from the lane's netlist and SPEF, not from its view. A view drives its
# pin from the lane's driver alone and drops the wire behind it, which left scan_out[28] 96 ps
# early at SS.
foreach lib [concat [kit_cell_libs $corner] [kit_macro_libs]] {
  read_liberty $lib
}
read_verilog $out/final.v
read_verilog $::env(BUILD)/lane/final.v
link_design fde_engine
read_level_spef $out/final.spef
foreach lane [get_cells -filter "ref_name == fde_lane" *] {
  read_level_spef $::env(BUILD)/lane/final.spef -path [get_full_name $lane]
}

# CONSTRAINTS FOR THE MODEL
# No case analysis, so that scan, MBIST and TAP arcs stay in the model, and no driving cell,
# which would be counted into every arc from the clock ports. The SDC's output load is left out
# because it stayed in the arrivals that write_timing_model builds its tables on, so it was
# counted twice (desc_tdata[43] 42.1 ps late at SS). Port delays and derates, which
# write_timing_model sets aside anyway, are left out to keep input launches out of the
# early view.
set transitions $out/logs/input_transitions_$lower.tcl
if {$::env(STEP) eq "transitions"} {
  read_sdc_without constraints/engine/func.sdc \
    {set_case_analysis set_load set_input_delay set_output_delay set_timing_derate}
  set_propagated_clock [all_clocks]
  write_input_transitions $transitions
  exit
}
read_sdc_without constraints/engine/func.sdc \
  {set_case_analysis set_driving_cell set_load set_input_delay set_output_delay set_timing_derate}
set_propagated_clock [all_clocks]

# INPUT TRANSITIONS
# write_timing_model takes each input check at the port's own transition, ideal unless set,
# and many inputs first meet an HB4xp67 hold buffer whose delay grows with its input slew
# (pyr_rsp_data[150] 7.7 ps short of flat setup at SS). Setup is therefore taken at the
# transition that the SDC's BUFx4 gives each data input, from a first session of the same
# corner. Hold stays at an ideal edge, the earlier arrival: at the BUFx4 transition
# ring_din[2] read 8.6 ps optimistic against flat hold at SS.
source $transitions

file mkdir $out/handoff
set late $out/handoff/fde_engine_$lower.lib
write_timing_model -library_name fde_engine_$lower $late

# EARLY VIEW
# write_timing_model keeps only the latest path of each clock to output arc. The early view,
# for read_liberty -min, lowers those tables by the gap between the earliest and the latest
# arrival at the port. Transitions and checks are the late view's.
sta::worst_slack_cmd max
set gaps {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  set arrivals {}
  foreach rf {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $rf $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) clk_src} [$path tag] -> clock edge]} continue
        set key [list $clock $edge $rf $side]
        set time [$path arrival]
        if {[dict exists $arrivals $key]} {
          set time [tcl::mathfunc::$side $time [dict get $arrivals $key]]
        }
        dict set arrivals $key $time
      }
      $paths finish
    }
  }
  dict for {key time} $arrivals {
    lassign $key clock edge rf side
    set latest [list $clock $edge $rf max]
    if {$side ne "min" || ![dict exists $arrivals $latest]} continue
    set type [expr {$edge eq "^" ? "rising_edge" : "falling_edge"}]
    dict set gaps $name $clock $type $rf [sta::time_sta_ui [expr {$time - [dict get $arrivals $latest]}]]
  }
}

set clock_of_port {}
foreach clock [all_clocks] {
  dict set clock_of_port [get_full_name [lindex [get_property $clock sources] 0]] [get_full_name $clock]
}
set input [open $late]
set output [open $out/handoff/fde_engine_${lower}_early.lib w]
set pin ""
set related ""
set type ""
set table ""
set lowered 0
set missing {}
foreach line [split [read $input] "\n"] {
  if {[regexp {^library \(} $line]} {
    set line "library (fde_engine_${lower}_early) \{"
  } elseif {[regexp {^\s*pin\("(.+)"\)} $line -> pin]} {
    set related ""
    set type ""
  } elseif {[regexp {related_pin : "(.+)";} $line -> related]} {
  } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
  } elseif {$table in {cell_rise cell_fall} && [dict exists $clock_of_port $related]
            && [regexp {^(\s*values\(")([^"]*)("\).*)$} $line -> head values tail]} {
    set key [list $pin [dict get $clock_of_port $related] $type [string range $table 5 end]]
    if {[dict exists $gaps {*}$key]} {
      set gap [dict get $gaps {*}$key]
      set values [join [lmap value [split $values ","] {format %.5f [expr {$value + $gap}]}] ","]
      set line "$head$values$tail"
      incr lowered
    } elseif {$type in {rising_edge falling_edge}} {
      lappend missing $key
    }
    set table ""
  }
  puts $output $line
}
close $input
close $output
puts "early view: $lowered tables lowered"

# A clock to output table without an earliest arrival would stay late in the early view.
if {$lowered == 0 || [llength $missing] > 0} {
  file delete $out/handoff/fde_engine_${lower}_early.lib
  error "early view: [llength $missing] clock to output tables have no earliest arrival, for example [lrange $missing 0 2]"
}
