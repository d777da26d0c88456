# CROSSING HOLD IN THE FLOW'S FUNCTIONAL VIEW
# The flow works in the functional view, where clk and ring_clk are asynchronous and the
# SDC makes every hold check between them false. In shift both clocks come from the tester
# clock, and shift.sdc leaves out only hold into the D pins of the other clock's registers:
# SI pins, lockup latches and output ports keep their check. A chain that ends on a ring_clk
# register (lane chain 7 ends in u_table_xfer) is then held at scan_out against clk's mean
# arrival, some 100 to 170 ps after ring_clk's, which the functional view never times (lane
# run R7: -24.7 ps at scan_out[7] in sign-off's shift mode, +83 ps in the flow's view).
#
# Read the functional SDC without its two clock-level hold exceptions (lines that start
# "set_false_path -hold -from [get_clocks"; lane_id's and idle_sel's hold exception stays)
# and call this, so that the flow's view holds what shift holds between the clocks at each
# corner's own arrivals. The stages before the lane's ECO round
# were built without it.
proc flow_data_pins {clock} {
  set pins {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock -cells]] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      lappend pins $pin
    }
  }
  return $pins
}

proc narrow_crossing_hold {} {
  set_false_path -hold -from [get_clocks clk] -to [flow_data_pins ring_clk]
  set_false_path -hold -from [get_clocks ring_clk] -to [flow_data_pins clk]
}
