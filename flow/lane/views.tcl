source flow/lib/kit.tcl
source flow/lib/util.tcl

set out $::env(BUILD)/lane
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

foreach lib [concat [kit_cell_libs $corner] [kit_macro_libs]] {
  read_liberty $lib
}
read_db $out/final.odb
read_spef $out/final.spef

# CONSTRAINTS FOR THE MODEL
# The functional SDC without its case analysis, so that scan and MBIST arcs stay in the
# model, and without the driving cell, which the model would otherwise count into every
# arc from the clock ports. The output load is left out too: it stays in the arrivals that
# write_timing_model starts its tables from, and was counted twice (ring_out[6] 35.0 ps late
# at SS).
set ::clock_tree_built 1
read_sdc_without constraints/lane/func.sdc {set_case_analysis set_driving_cell set_load}


file mkdir $out/views
write_timing_model -library_name fde_lane_[string tolower $corner] $out/views/fde_lane_[string tolower $corner].lib

# INSERTION DELAY
# The mean clock arrival over the lane's registers, for clk and ring_clk, from the same
# session and constraints as the model (mean_clock_arrival, which the SDC brings, counts
# each register midway between its early and late arrival and leaves the SRAMs out).
# flow/check/clocks.py compares the lanes' registers with the spine's by it. The view's min
# and max clock tree paths give only the earliest and the latest register, whose midpoint
# lay 46.2 ps over the mean at SS and 30.9 ps at FF (R12). The engine's trunk balance keeps
# that midpoint (flow/lib/tree.tcl): balanced on the mean, run T12 lost 23 ps of setup at
# global route and stopped there on GRT-0183.
set handle [open $out/views/fde_lane_[string tolower $corner].insertion w]
puts $handle "# Mean clock arrival over the lane's registers in ps at $corner, written by flow/lane/views.tcl"
foreach clock {clk ring_clk} {
  set mean [mean_clock_arrival $clock]
  if {$mean <= 0} {
    error "views: no clock arrival at the registers of $clock"
  }
  puts $handle [format "%s %.2f" $clock $mean]
}
close $handle

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/views/fde_lane.lef
}
