source flow/lib/kit.tcl

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
sta::suppress_msg 1212

set start [clock milliseconds]
proc elapsed {step} {
  puts [format "FLAT time %s %.1f" $step [expr {([clock milliseconds] - $::start) / 1000.0}]]
}

# LIBERTY
foreach lib [concat [kit_cell_libs $corner] [kit_macro_libs]] {
  read_liberty $lib
}

# NETLISTS
read_verilog $::env(FLAT_ENGINE_NETLIST)
read_verilog $::env(FLAT_LANE_NETLIST)
link_design fde_engine
elapsed link

# LANE COPIES
# The scan ports carry 8 chains a lane and 4 spine chains, so they give N_LANES.
set lane_count [expr {([llength [get_ports scan_in*]] - 4) / 8}]
set lanes {}
for {set index 0} {$index < $lane_count} {incr index} {
  set name "g_lane\[$index\].u_lane"
  set instance [sta::find_instance $name]
  if {$instance eq "NULL"} {
    puts "FLAT missing lane $name"
  } elseif {[$instance is_leaf]} {
    puts "FLAT missing lane $name is a black box"
  } else {
    lappend lanes $name
    puts "FLAT lane $name"
  }
}
foreach instance [get_cells -quiet -filter "ref_name == fde_lane" *] {
  if {[get_full_name $instance] ni $lanes} {
    puts "FLAT extra lane [get_full_name $instance]"
  }
}
puts "FLAT lanes $lane_count [llength $lanes]"

proc owner {name} {
  foreach lane $::lanes {
    if {[string first "$lane/" $name] == 0} {
      return $lane
    }
  }
  return spine
}

# PARASITICS
# Each lane copy takes the lane's SPEF under its own path.
source flow/check/parasitics.tcl
if {$::env(FLAT_ENGINE_SPEF) ne ""} {
  read_level_spef $::env(FLAT_ENGINE_SPEF)
  foreach lane $lanes {
    read_level_spef $::env(FLAT_LANE_SPEF) -path $lane
  }
  set missing [dict create spine 0]
  foreach lane $lanes {
    dict set missing $lane 0
  }
  foreach pin [unannotated_pins [file join $::env(FLAT_OUT) unannotated_${corner}_$mode.txt]] {
    dict incr missing [owner $pin]
  }
  elapsed parasitics
  dict for {part count} $missing {
    puts "FLAT unannotated $part $count"
  }
} else {
  puts "FLAT parasitics none"
}

# CONSTRAINTS
# The engine's SDC places port budgets at the mean arrival of the spine's own registers, as
# sign-off sees them with the lanes as macros. Lane registers are therefore left out of that
# mean, and each clock's reference pin is found once instead of once for every port group.
namespace eval flat {
  proc after_source {command code result operation} {
    if {![string match "*signoff/sdc.tcl*" $command]} return
    proc ::clock_arrival::latencies {{skip {}}} {
      sta::worst_slack_cmd max
      set found {}
      foreach pin [sta::all_registers -clock_pins] {
        if {[[[$pin instance] cell] name] in $skip} continue
        if {[::owner [sta::get_full_name $pin]] ne "spine"} continue
        set vertex [lindex [$pin vertices] 0]
        set edge [active_edge $vertex]
        if {$edge eq ""} continue
        dict for {clock corners} [at_vertex $vertex $edge] {
          dict set found $clock $pin $corners
        }
      }
      return $found
    }
    rename ::at_mean_arrival ::flat::signoff_at_mean_arrival
    proc ::at_mean_arrival {clock} {
      if {![info exists ::flat::arrival($clock)]} {
        set ::flat::arrival($clock) [::flat::signoff_at_mean_arrival $clock]
      }
      return $::flat::arrival($clock)
    }
  }
}
trace add execution source leave ::flat::after_source

# The lane's SDC derates its SRAMs, which have typical views only. The engine's SDC has no
# SRAM of its own, so those lines are taken from the lane's SDC of the same mode.
set handle [open $::env(FLAT_LANE_SDC)]
foreach line [split [read $handle] "\n"] {
  if {[string match "set_timing_derate *get_lib_cells*" $line]} {
    eval $line
  }
}
close $handle

set ::clock_tree_built 1
source $::env(FLAT_SDC)

foreach clock [all_clocks] {
  set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
elapsed constraints

# SLACK
foreach {side check} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1]
  if {![llength $paths]} {
    puts "FLAT slack $check none"
    continue
  }
  set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
  puts [format "FLAT slack %s %.1f %.1f %s" $check [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $endpoint]
}

elapsed slack

# LOCKUP LATCHES
# Hold into the latch (D) and out of it (Q to the next SI), the worse of the two.
if {$mode eq "shift"} {
  set latches [get_cells -quiet -hierarchical scan_lockup_*]
  puts "FLAT latches [llength $latches]"
  foreach latch $latches {
    set name [get_full_name $latch]
    set worst ""
    foreach {option pin} {-to D -through Q} {
      foreach path [find_timing_paths -path_delay min $option [get_pins $name/$pin] -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set end [get_full_name [get_property $path endpoint]]
        }
      }
    }
    if {$worst eq ""} {
      puts "FLAT lockup [owner $name] $name untimed"
    } else {
      puts [format "FLAT lockup %s %s %.1f %s" [owner $name] $name $worst $end]
    }
  }
}

# REPORTS
set report $::env(FLAT_REPORT)
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report
elapsed reports
puts "FLAT done"
