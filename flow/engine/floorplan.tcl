source flow/engine/setup.tcl
source flow/lib/scan.tcl
source flow/lib/floorplan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN FLOPS
# The TAP and the first stage of every reset synchronizer stay plain flops.
set unscanned [unscanned_prefixes $out/synth.v $top {*fde_tap*} {*fde_reset_sync*}]
scan_swap scan_en $unscanned

# LANES
set lanes [find_macros fde_lane]
set lane_count [llength $lanes]
if {$lane_count != 6 && $lane_count != 8} {
  error "floorplan: $lane_count lanes, expected 6 or 8"
}
set columns [expr {$lane_count / 2}]
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [expr {double([$lane_master getWidth]) / $dbu}]
set lane_height [expr {double([$lane_master getHeight]) / $dbu}]

# SPINE HEIGHT
# The spine carries every lane data pin once (buses are shared along a row), on M4 and M6
# at two thirds of their tracks (20.8 and 15.6 tracks/um). Its logic needs its cell area
# at half density. The first estimate of 30 um is the floor.
set bus_bits 0
foreach mterm [$lane_master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  if {[regexp {^(clk|ring_clk|scan_|lane_id|idle_sel|scan_mode|mbist_mode)} [$mterm getName]]} continue
  incr bus_bits
}
set bus_height [expr {$bus_bits / ((1 / 0.048 + 1 / 0.064) * 2.0 / 3.0)}]
set spine_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set spine_area [expr {$spine_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
# Lane columns repeat at a whole number of M7 band periods (6.144 um), so the straps that
# the lane grid lays over each lane fall between the bands as the core straps do. That
# leaves channels of 4 to 10.2 um between lanes.
set band_period [expr {96 * 0.064}]
set lane_pitch [expr {ceil(($lane_width + 4.0) / $band_period) * $band_period}]
set channel [expr {$lane_pitch - $lane_width}]
set edge $band_period
set width [expr {($columns - 1) * $lane_pitch + $lane_width + 2 * $edge}]
set logic_height [expr {$spine_area / 0.5 / $width}]
set spine [expr {ceil(max(30.0, $bus_height, $logic_height) / 0.27) * 0.27}]
set height [expr {2 * $lane_height + $spine + 2 * $edge}]
set height [snap $height 2.16]
set width [snap $width 0.054]
puts [format "floorplan: %d lane pins on the spine need %.1f um, spine logic %.1f um2 needs %.1f um; spine %.2f um" \
  $bus_bits $bus_height $spine_area $logic_height $spine]
puts [format "floorplan: die %.2f x %.2f um, aspect %.3f, channels %.2f um" \
  $width $height [expr {$width / $height}] $channel]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list 0.54 0.54 [expr {$width - 0.54}] [expr {$height - 0.54}]]
source $kit_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# LANE PLACEMENT
# Lane i sits in column i mod N/2. The north row is placed R0 with its pins facing south
# onto the spine, the south row MX facing north, so both lanes of a column share pin x.
set south_y $edge
set north_y [expr {$edge + $lane_height + $spine}]
foreach lane $lanes {
  if {![regexp {\[(\d+)\\?\]} [$lane getName] -> index]} {
    error "floorplan: no lane index in [$lane getName]"
  }
  set column [expr {$index % $columns}]
  set x [expr {$edge + $column * $lane_pitch}]
  if {$index < $columns} {
    place_on_track $lane $x $north_y R0
  } else {
    place_on_track $lane $x $south_y MX
  }
}

# RESERVED M7 BANDS
# One third of the M7 tracks across the whole outline: 32 tracks in every 96.
set layer [[ord::get_db_tech] findLayer M7]
set tracks [[$block findTrackGrid $layer] getGridX]
set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set die [$block getDieArea]
set bands 0
for {set first 64} {$first + 31 < [llength $tracks]} {incr first 96} {
  set left [expr {[lindex $tracks $first] - $pitch / 2}]
  set right [expr {[lindex $tracks [expr {$first + 31}]] + $pitch / 2}]
  odb::dbObstruction_create $block $layer $left [$die yMin] $right [$die yMax]
  incr bands
}
puts "floorplan: $bands reserved M7 bands"

# ROWS AND TAPS
cut_rows -halo_width_x 1.0 -halo_width_y 1.0
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master

# PINS
# Keypoint and pyramid pins on the west edge and descriptor pins on the east edge, all
# within 20 um of the spine. Ring, TAP, scan and alarm pins on the south edge, with the
# clock and reset in its middle.
proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
  }
  return $names
}
set spine_low [expr {$edge + $lane_height - 20.0}]
set spine_high [expr {$edge + $lane_height + $spine + 20.0}]
set middle [expr {$width / 2}]
set_io_pin_constraint -pin_names [port_names {kp_* pyr_*}] -region left:$spine_low-$spine_high
set_io_pin_constraint -pin_names [port_names {desc_*}] -region right:$spine_low-$spine_high
set_io_pin_constraint -pin_names [port_names {clk rst_n}] \
  -region bottom:[expr {$middle - 10}]-[expr {$middle + 10}]
set_io_pin_constraint -pin_names [port_names {ring_* tap_* scan_* alarm*}] -region bottom:*
# Three tracks apart: the M5 supply straps at the west and east core edges (x = 0.78 to
# 1.09 um on the west) have a stack from the M1 and M2 rails on every row, whose M4 pads
# take about two of the 5.6 M4 tracks in each 0.27 um row. Pins on consecutive tracks then
# left the detailed router no free track to pass the stacks (release build: 3 to 7
# shorts and spacing errors to VDD and VSS at x = 0.9 um that rerouting did not clear);
# one pin in three tracks leaves each pin a free track beside it. 338 west pins take
# 48.7 um and 321 east pins 46.2 um of the 70.2 um regions.
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -min_distance 3 -min_distance_in_tracks

# TIE CELLS
repair_tie_fanout $tie_low
repair_tie_fanout $tie_high

report_core_utilization
save_stage floorplan
