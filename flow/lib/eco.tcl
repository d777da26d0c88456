# ECO ROUND ON A ROUTED DATABASE
# eco_begin and eco_end bracket the edits (repair commands or own ones). Between them only
# new and resized cells may move, and the wires of every net whose pins changed or moved are
# destroyed before the incremental global route, so detailed routing builds them again.

proc eco_pin_key {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Instances by row band, so that the neighbours of a cell are found without a full scan.
proc eco_index_insts {} {
  set block [ord::get_db_block]
  set ::eco_band [expr {10 * [$block getDbUnitsPerMicron]}]
  array unset ::eco_bands
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    set box [$inst getBBox]
    for {set band [expr {[$box yMin] / $::eco_band}]} {$band <= [$box yMax] / $::eco_band} {incr band} {
      lappend ::eco_bands($band) $inst
    }
  }
}

proc eco_insts_in {x0 y0 x1 y1} {
  set found {}
  for {set band [expr {max(0, $y0) / $::eco_band}]} {$band <= $y1 / $::eco_band} {incr band} {
    if {![info exists ::eco_bands($band)]} continue
    foreach inst $::eco_bands($band) {
      set box [$inst getBBox]
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        lappend found $inst
      }
    }
  }
  return [lsort -unique $found]
}

proc eco_begin {} {
  set block [ord::get_db_block]
  # Fill goes first: locked, it would stay and leave no room.
  remove_fillers
  set ::eco_locked {}
  set ::eco_cells [dict create]
  foreach inst [$block getInsts] {
    dict set ::eco_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend ::eco_locked $inst
      $inst setPlacementStatus LOCKED
    }
  }
  set ::eco_nets [dict create]
  foreach net [$block getNets] {
    dict set ::eco_nets [$net getName] [eco_pin_key $net]
  }
  global_route -start_incremental
}

proc eco_end {report} {
  set block [ord::get_db_block]
  detailed_placement
  check_placement -verbose
  foreach inst $::eco_locked {
    $inst setPlacementStatus PLACED
  }

  eco_index_insts

  # Cells that are new, resized or moved.
  set changed_cells {}
  set changed_insts {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $::eco_cells $name]} {
      lappend changed_cells "new $name [lindex $now 0]"
    } elseif {[dict get $::eco_cells $name] ne $now} {
      lappend changed_cells "changed $name [lindex [dict get $::eco_cells $name] 0] -> [lindex $now 0]"
    } else {
      continue
    }
    lappend changed_insts $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        set touched([$net getName]) $net
      }
    }
  }
  # Neighbours in the same row. The router can lose the access points of an untouched
  # neighbour's pins (DRT-1231) unless its nets are routed again as well. A box of 2 um
  # all round tore up 14,647 nets and left 17,150 violations after the first pass.
  set margin [expr {round(0.3 * [$block getDbUnitsPerMicron])}]
  foreach inst $changed_insts {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] + 1}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] - 1}]
    foreach other [eco_insts_in $x0 $y0 $x1 $y1] {
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ne "CLOCK"} {
          set touched([$net getName]) $net
        }
      }
    }
  }

  # Nets that are new or whose pins changed.
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $::eco_nets $name] || [dict get $::eco_nets $name] ne [eco_pin_key $net]} {
      set touched($name) $net
    }
  }
  set destroyed 0
  foreach name [lsort [array names touched]] {
    set net $touched($name)
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  global_route -end_incremental -critical_nets_percentage 0
  global_connect

  set handle [open $report w]
  puts $handle "# ECO round: [llength $changed_cells] cells new or changed, [array size touched] nets touched, $destroyed wires destroyed"
  foreach line $changed_cells {
    puts $handle $line
  }
  foreach name [lsort [array names touched]] {
    puts $handle "net $name"
  }
  close $handle
  puts "eco: [llength $changed_cells] cells new or changed, [array size touched] nets touched, $destroyed wires destroyed"
  if {[llength $changed_cells] == 0} {
    puts "eco: nothing changed"
  }
}
