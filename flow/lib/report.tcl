source flow/lib/kit.tcl

set level $::env(LEVEL)
set mode $::env(MODE)
set out $::env(BUILD)/$level
set_thread_count 1

foreach lib [concat [kit_cell_libs SS] [kit_macro_libs]] {
  read_liberty $lib
}
if {$level eq "engine"} {
  read_liberty $::env(BUILD)/lane/views/fde_lane_ss.lib
}
read_db $::env(ODB)
read_sdc constraints/$level/$mode.sdc
source $kit_dir/setRC.tcl
source flow/$level/clock.tcl
estimate_parasitics -placement

set report $out/reports/timing_$mode.txt
set slack [sta::worst_slack_cmd max]
set wns [expr {min(0.0, $slack)}]
set tns [sta::total_negative_slack_cmd max]
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set worst [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
set from [get_full_name [get_property $worst startpoint]]
set to [get_full_name [get_property $worst endpoint]]
puts [format "%-8s %-8s WNS %8.1f ps  TNS %10.1f ps  worst slack %8.1f ps  %s -> %s" $level $mode \
  [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] [sta::time_sta_ui $slack] $from $to]
