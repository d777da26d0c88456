# FLOORPLAN HELPERS

proc snap {value grid} {
  return [format %.3f [expr {round($value / $grid) * $grid}]]
}

# Instances of a master, in order of their names.
proc find_macros {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found [list [$inst getName] $inst] }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# Place a macro with its lower-left corner near (x, y) um, moved by less than one pitch so
# that its signal pins sit on the tracks of their layer, and fix it.
proc place_on_track {inst x y orient} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round([snap $x 0.054] * $dbu)}] [expr {round($y * $dbu)}]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set mpin [lindex [[$iterm getMTerm] getMPins] 0]
    set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
    set grid [$block findTrackGrid $layer]
    set box [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      set tracks [$grid getGridY]
    } else {
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      set tracks [$grid getGridX]
    }
    set shift 0
    foreach track $tracks {
      if {$track >= $centre} {
        set shift [expr {$track - $centre}]
        break
      }
    }
    lassign [$inst getLocation] left bottom
    if {[$layer getDirection] eq "HORIZONTAL"} {
      $inst setLocation $left [expr {$bottom + $shift}]
    } else {
      $inst setLocation [expr {$left + $shift}] $bottom
    }
    break
  }
  $inst setPlacementStatus FIRM
}

# Cells, taps and macros over the core, in percent.
proc core_utilization {} {
  set block [ord::get_db_block]
  set used 0.0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set used [expr {$used + double([$box getDX]) * [$box getDY]}]
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
}

proc report_core_utilization {} {
  puts [format "utilization: %.2f%% (cells, taps and macros over the core)" [core_utilization]]
}
