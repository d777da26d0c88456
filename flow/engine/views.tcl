# TIMING VIEWS
# Setup is repaired at SS and hold at FF, with both corners in one session. The lanes
# enter through their routed views of each corner.
define_corners slow fast
foreach lib [concat [kit_cell_libs SS] [kit_macro_libs] $::env(BUILD)/lane/views/fde_lane_ss.lib] {
  read_liberty -corner slow $lib
}
foreach lib [concat [kit_cell_libs FF] [kit_macro_libs] $::env(BUILD)/lane/views/fde_lane_ff.lib] {
  read_liberty -corner fast $lib
}
