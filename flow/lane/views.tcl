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
# arc from the clock ports.
set ::clock_tree_built 1
read_sdc_without constraints/lane/func.sdc {set_case_analysis set_driving_cell}


file mkdir $out/views
write_timing_model -library_name fde_lane_[string tolower $corner] $out/views/fde_lane_[string tolower $corner].lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/views/fde_lane.lef
}
