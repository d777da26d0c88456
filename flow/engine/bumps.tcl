# BUMP FEED POINTS
# Each rail is fed at bumps on a 50 um pitch, VSS offset from VDD by half a pitch in
# both directions. A feed point sits on the rail's M9 strap nearest to each bump.
read_db $::env(BUILD)/engine/pdn.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch 50.0

set handle [open signoff/engine.bumps.toml w]
puts $handle "# Bump feed points of the engine supplies, written by flow/engine/bumps.tcl"
puts $handle "\[power\]"
foreach {net offset} {VDD 0.0 VSS 25.0} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![llength $straps]} {
    error "bumps: no M9 strap on $net"
  }
  set points {}
  for {set y [expr {[$core yMin] / $dbu + 12.5 + $offset / 2}]} {$y < [$core yMax] / $dbu} {set y [expr {$y + $pitch}]} {
    for {set x [expr {[$core xMin] / $dbu + 12.5 + $offset}]} {$x < [$core xMax] / $dbu} {set x [expr {$x + $pitch}]} {
      set best ""
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        set px [expr {min(max($x * $dbu, $x0), $x1)}]
        set py [expr {min(max($y * $dbu, $y0), $y1)}]
        set distance [expr {hypot($px - $x * $dbu, $py - $y * $dbu)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] $px $py $x0 $x1]
        }
      }
      lassign $best distance cx cy px py x0 x1
      # Points lie on the strap's centre line.
      if {$x1 - $x0 < 2 * $dbu} {
        set px $cx
      } else {
        set py $cy
      }
      lappend points [format {["M9", %.3f, %.3f]} [expr {$px / $dbu}] [expr {$py / $dbu}]]
    }
  }
  puts $handle "sources.$net = \[\n  [join $points ",\n  "]\n\]"
  puts "bumps: $net has [llength $points] feed points"
}
close $handle
