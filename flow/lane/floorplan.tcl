source flow/lane/setup.tcl
source flow/lib/scan.tcl
source flow/lib/floorplan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN FLOPS
# The first stage of a reset synchronizer stays a plain flop.
set unscanned [unscanned_prefixes $out/synth.v $top {} {fde_reset_sync}]
scan_swap scan_en $unscanned

# CORE SIZE
# Cells, taps and macros over the core at 52%. Taps are estimated from the row count
# (one every 50 um of a row, two ends, and two more where the bank stacks cut it).
set utilization 0.52
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# LANE SHAPE
# The lane takes the shape that makes the engine 2:1. With C lane columns (N_LANES / 2,
# read from the engine RTL), channels of about 6 um, a spine of about 30 um and 6 um
# edges: C W + 6 (C - 1) + 12 = 2 (2 H + 30 + 12), so W = (4 H + 72 - 6 (C - 1)) / C.
set handle [open rtl/fde_engine.sv]
regexp {parameter\s+int\s+N_LANES\s*=\s*(\d+)} [read $handle] -> lanes
close $handle
set columns [expr {$lanes / 2}]
for {set pass 0} {$pass < 3} {incr pass} {
  # Solve W H = core_area with W = a H + b.
  set a [expr {4.0 / $columns}]
  set b [expr {(72.0 - 6.0 * ($columns - 1)) / $columns}]
  set height [expr {(-$b + sqrt($b ** 2 + 4 * $a * $core_area)) / (2 * $a)}]
  set width [expr {$a * $height + $b}]
  set rows [expr {$height / 0.27}]
  set tap_area [expr {$rows * ($width / 50.0 + 5) * 0.108 * 0.27}]
  set core_area [expr {($cell_area + $macro_area + $tap_area) / $utilization}]
}
set width [snap $width 0.054]
set height [snap $height 2.16]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um for %d lane columns" \
  $cell_area $macro_area $width $height $columns]

set margin 0.54
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
source $kit_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# MACROS
# Bank pins are on one side edge, read data in the lowest 6 um. Bank columns face each
# other across a crossbar channel (the west column of each pair mirrored), and the lower
# half of every stack is flipped, so read ports meet at the middle of the stack. A lane
# tall enough for stacks of four has one channel. A flatter lane has two channels with
# stacks of two, side by side, and the crossbar spans both. Banks in a stack are 0.54 um
# apart, which leaves room for the shift onto M4 tracks.
set banks [find_macros fakeregfile_64x64]
set sample_table [find_macros fakeram_256x128]
set kernel_table [find_macros fakeram7_128x64]
if {[llength $banks] != 8 || [llength $sample_table] != 1 || [llength $kernel_table] != 1} {
  error "floorplan: expected 8 banks and two tables, found [llength $banks], [llength $sample_table], [llength $kernel_table]"
}

set bank_width 8.36
set bank_height 28.0
set bank_pitch [expr {$bank_height + 0.54}]
set stack_top [expr {$margin + $height - 2.0}]
if {$height >= 4 * $bank_pitch + 6.0} {
  set stack 4
  set channel 30.0
} else {
  set stack 2
  set channel 24.0
}
set pairs [expr {8 / (2 * $stack)}]

set slot 0
set x [expr {$margin + 2.0}]
for {set pair 0} {$pair < $pairs} {incr pair} {
  foreach column {west east} {
    for {set level 0} {$level < $stack} {incr level} {
      set y [expr {$stack_top - $level * $bank_pitch - $bank_height}]
      set upper [expr {$level < $stack / 2}]
      if {$column eq "west"} {
        set orient [expr {$upper ? "MY" : "R180"}]
      } else {
        set orient [expr {$upper ? "R0" : "MX"}]
      }
      place_on_track [lindex $banks $slot] $x $y $orient
      incr slot
    }
    set x [expr {$x + $bank_width + ($column eq "west" ? $channel : 4.0)}]
  }
}
puts "floorplan: banks in [expr {2 * $pairs}] stacks of $stack around $pairs crossbar channels"

# The sampling table sits beside the address generator, east of the banks with its pins
# facing them. The kernel table follows it toward the MAC, below it where the lane is tall
# enough and beside it otherwise.
set table_x [expr {$x + 8.0}]
set table_y [expr {$stack_top - 84.0}]
place_on_track $sample_table $table_x $table_y MY
if {$table_y - 6.0 - 21.6 > $margin + 6.0} {
  place_on_track $kernel_table $table_x [expr {$table_y - 6.0 - 21.6}] MY
} else {
  place_on_track $kernel_table [expr {$table_x + 16.72 + 6.0}] [expr {$stack_top - 21.6}] MY
}

# ROWS AND TAPS
cut_rows -halo_width_x 2.0 -halo_width_y 2.0
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master

# PINS
# Every port is on the south edge, which faces the spine. The south row of lanes is this
# layout placed MX, so north and south lanes of a column have their pins at the same x.
place_pins -hor_layers M4 -ver_layers $pin_layer_vertical \
  -exclude left:* -exclude right:* -exclude top:*

# TIE CELLS
repair_tie_fanout $tie_low
repair_tie_fanout $tie_high

report_core_utilization
save_stage floorplan
