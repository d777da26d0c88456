source flow/lib/kit.tcl
source flow/lib/util.tcl

set out $::env(BUILD)/engine
set_thread_count $::env(THREADS)

# VIEWS
# Setup at SS and hold at FF, each with the parasitics that sign-off extracted.
define_corners slow fast
foreach lib [concat [kit_cell_libs SS] [kit_macro_libs]] {
  read_liberty -corner slow $lib
}
foreach lib [concat [kit_cell_libs FF] [kit_macro_libs]] {
  read_liberty -corner fast $lib
}
read_db $out/routed.odb
read_sdc constraints/engine/func.sdc
read_spef -corner slow $::env(BUILD)/signoff/engine/parasitics/SS.spef
read_spef -corner fast $::env(BUILD)/signoff/engine/parasitics/FF.spef

# REPAIR
# Only new and resized cells may move: the rest stay locked through legalization.
set unchanged {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend unchanged $inst
    $inst setPlacementStatus LOCKED
  }
}
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin 5
repair_timing -setup
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}

# REROUTE
global_route -end_incremental
detailed_route -output_drc $out/reports/eco_drc.rpt
filler_placement {FILLER*}
global_connect
write_db $out/eco.odb
