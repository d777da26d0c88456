# STAGE REPORT
# The flow leaves the mode pins free, so every mode's paths are repaired. The report
# first gives that slack, then holds the pins as the functional SDC does.
proc stage_report {sdc stage} {
  puts "all modes: worst setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, worst hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
  set handle [open $sdc]
  foreach line [split [read $handle] "\n"] {
    if {[string match "set_case_analysis *" $line]} {
      uplevel #0 $line
    }
  }
  close $handle

  report_clock_skew -setup -scenes slow
  report_clock_skew -hold -scenes fast
  report_clock_latency -scenes slow
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  lassign [count_cells] cells area
  puts [format "$stage cells: %d (%.1f um2, no taps, fill or macros)" $cells $area]
  report_vt_mix
}
