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

# Instances by row band, so that the cells near a point are found without a full scan.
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
  # New cells keep a site clear on each side, so that no untouched neighbour loses the
  # access points of its pins (DRT-1231), which a rip-up of the neighbours' wires cost
  # hours of routing to mend (2 um all round: 14,647 wires and 17,150 violations).
  # Resized cells are freed again, so that legalization can move them.
  set new_insts {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::eco_cells $name]} {
      lappend new_insts $name
    } elseif {[lindex [dict get $::eco_cells $name] 0] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
    }
  }
  if {[llength $new_insts]} {
    set_placement_padding -instances [get_cells $new_insts] -left 1 -right 1
  }
  detailed_placement
  check_placement -verbose
  foreach inst $::eco_locked {
    $inst setPlacementStatus PLACED
  }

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

# DETAILED ROUTE OF THE ROUND
# Where the router stops on a pin without access point (DRT-1231), the wires of every net
# on the cells within 1 um of that pin are destroyed too and the route starts again.
proc eco_route {report tries} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  for {set try 1} {$try <= $tries} {incr try} {
    # The error that the command returns is only "DRT-1231"; the pin is in the router's
    # log line, which is captured while it still goes to the log.
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -droute_end_iter 64 -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      route_leftovers $report 2 32
      return
    }
    if {![string match "*DRT-1231*" $message]} {
      error $message
    }
    set pins {}
    foreach {- pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $log] {
      lappend pins $pin
    }
    set insts {}
    foreach pin $pins {
      set inst [$block findInst [file dirname $pin]]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} [file dirname $pin]]]
      }
      if {$inst ne "NULL"} {
        lappend insts $inst
      }
    }
    if {![llength $insts]} {
      error "eco: DRT-1231 names no cell of the design: $message"
    }
    eco_index_insts
    set destroyed 0
    foreach inst $insts {
      set box [$inst getBBox]
      foreach other [eco_insts_in [expr {[$box xMin] - $dbu}] [expr {[$box yMin] - $dbu}] \
                       [expr {[$box xMax] + $dbu}] [expr {[$box yMax] + $dbu}]] {
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
          set wire [$net getWire]
          if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
          }
        }
      }
    }
    puts "eco: try $try stopped on DRT-1231 at [llength $insts] cells, $destroyed more wires destroyed"
    global_route -start_incremental
    global_route -end_incremental -critical_nets_percentage 0
  }
  error "eco: detailed route still stops on DRT-1231 after $tries tries"
}

# VIOLATIONS THAT THE ROUTER LEAVES
# The router's search can settle on a few violations that it moves around without clearing:
# engine trial T7 held 2 to 3 M3 violations (a spacing and two shorts) from its 14th pass to
# its 48th, where T6, without the port buffers, reached 0 in 8 passes. Each try reads the
# router's report, destroys the wires of the signal nets that a marker names and of every
# net on the cells within 1 um of a marker, routes them again from a new global route and
# runs the router once more, so that the search starts from other routes there.

# Markers of a detailed route report: {count {x0 y0 x1 y1 ...} nets}, boxes in um. A report
# that is missing, or that holds text but no marker, is an error, never a count of 0.
proc drc_markers {report} {
  if {![file exists $report]} {
    error "drc_markers: no router report $report"
  }
  set handle [open $report r]
  set text [read $handle]
  close $handle
  set count [regexp -all -line {^violation type:} $text]
  if {$count == 0 && [string trim $text] ne ""} {
    error "drc_markers: $report holds text but no marker"
  }
  set boxes {}
  foreach {- x0 y0 x1 y1} [regexp -all -inline \
      {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $text] {
    lappend boxes [list $x0 $y0 $x1 $y1]
  }
  if {[llength $boxes] != $count} {
    error "drc_markers: $report has $count markers and [llength $boxes] boxes"
  }
  set nets {}
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    lappend nets $name
  }
  return [list $count $boxes [lsort -unique $nets]]
}

proc route_leftovers {report tries end_iter} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  for {set try 1} {$try <= $tries} {incr try} {
    lassign [drc_markers $report] count boxes names
    if {$count == 0} {
      return 0
    }
    set destroy {}
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net ne "NULL"} {
        lappend destroy $net
      }
    }
    eco_index_insts
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      foreach inst [eco_insts_in [expr {round(($x0 - 1) * $dbu)}] [expr {round(($y0 - 1) * $dbu)}] \
                      [expr {round(($x1 + 1) * $dbu)}] [expr {round(($y1 + 1) * $dbu)}]] {
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL"} {
            lappend destroy [$iterm getNet]
          }
        }
      }
    }
    set destroyed 0
    foreach net [lsort -unique $destroy] {
      if {[$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
      }
    }
    puts "route: try $try on $count violations left, $destroyed wires destroyed"
    if {$destroyed == 0} {
      break
    }
    global_route -start_incremental
    global_route -end_incremental -critical_nets_percentage 0
    detailed_route -output_drc $report -droute_end_iter $end_iter -verbose 1
  }
  lassign [drc_markers $report] count
  puts "route: $count violations left"
  return $count
}

# CLOCK BUFFERS AT THE ENDS OF RAILS
# Rows are cut 2 um from each macro, and the core grid's M5 straps, with their stacks down
# to the M2 rails, start only past the macro's grid halo. The first cells of such a row sit
# on a stub of rail fed from one side, up to 1.46 um long, where a cell in the open grid has
# a stack on each side at most 1.35 um apart. Clock buffers draw the most current of any
# cell (60 uW for a leaf buffer of the lane, against under 15 uW for most logic), and lane
# run R7's worst drop, 0.504% against 0.5%, sat on such a stub: clkbuf_leaf_8_clk, 0.92 um
# from the row's first VDD stack, with the rail dropping 2.3 mV over that distance. Between
# eco_begin and eco_end this moves each clock buffer (CTS names them clkbuf_* and delaybuf_*)
# that has no stack of VDD or of VSS on one side along its rails to the middle between the
# first two stacks further in; legalization then finds it a site there.

# Horizontal rail boxes and the stacks on them ({x y} of each via that leaves layer).
proc eco_rails {net rail_layer via_bottom} {
  set rails {}
  set stacks {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[[$via getBottomLayer] getName] eq $via_bottom} {
          lappend stacks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      } elseif {[[$box getTechLayer] getName] eq $rail_layer && [$box getDX] > [$box getDY]} {
        lappend rails [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [list $rails $stacks]
}

# Stack x positions on the rail of the net that runs along the cell's edge at its x. The
# grid writes a rail as several boxes; those on one track that touch are one rail.
proc eco_rail_stacks {rails stacks x y0 y1} {
  set spans {}
  foreach rail $rails {
    lassign $rail rx0 ry0 rx1 ry1
    set ry [expr {($ry0 + $ry1) / 2}]
    if {$ry == $y0 || $ry == $y1} {
      lappend spans [list $rx0 $rx1 $ry0 $ry1]
    }
  }
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    if {[llength $merged] && [lindex $span 0] <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], [lindex $span 1])}]
    } else {
      lappend merged $span
    }
  }
  foreach span $merged {
    lassign $span rx0 rx1 ry0 ry1
    if {$rx0 > $x || $rx1 < $x} continue
    set found {}
    foreach stack $stacks {
      lassign $stack sx sy
      if {$sy >= $ry0 && $sy <= $ry1 && $sx >= $rx0 && $sx <= $rx1} {
        lappend found $sx
      }
    }
    return [lsort -integer -unique $found]
  }
  return ""
}

proc eco_move_clock_buffers {pitch_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($pitch_um * $dbu / 4)}]
  lassign [eco_rails [$block findNet VDD] M2 M2] vdd_rails vdd_stacks
  lassign [eco_rails [$block findNet VSS] M2 M2] vss_rails vss_stacks
  if {![llength $vdd_stacks] || ![llength $vss_stacks]} {
    error "eco_move_clock_buffers: no M2 rails with stacks of VDD or VSS"
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {![regexp {(^|/)(clkbuf|delaybuf)_} [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set stub 0
    set target ""
    foreach {rails stacks} [list $vdd_rails $vdd_stacks $vss_rails $vss_stacks] {
      set along [eco_rail_stacks $rails $stacks $x $y0 $y1]
      if {![llength $along]} {
        error "eco_move_clock_buffers: [$inst getName] sits on a rail with no stack"
      }
      # In the open grid a cell has stacks on both sides at most a pitch apart, so its rail
      # resistance is at most that of a quarter pitch from one side; a stub cell further
      # from its stack than that is worse fed than any cell in the open grid. A short row
      # between two macros may hold a single stack: its cells go next to it.
      if {$x < [lindex $along 0] - $reach} {
        set stub 1
        set target [expr {[llength $along] > 1 ? ([lindex $along 0] + [lindex $along 1]) / 2 : [lindex $along 0]}]
      } elseif {$x > [lindex $along end] + $reach} {
        set stub 1
        set target [expr {[llength $along] > 1 ? ([lindex $along end-1] + [lindex $along end]) / 2 : [lindex $along end]}]
      }
    }
    if {!$stub} continue
    set dx [expr {$target - $x}]
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] lx ly
    $inst setLocation [expr {$lx + $dx}] $ly
    puts [format "eco: clock buffer %s moved %.3f um off a rail stub" [$inst getName] [expr {double($dx) / $dbu}]]
    incr moved
  }
  puts "eco: $moved clock buffers moved off rail stubs"
  return $moved
}

# SLEW ON A FAR CLUSTER OF LOADS
# repair_design judges the nets it builds by estimated wires. On lane run R7's routed
# database the scan_en branch net6949 (a BUFx12f, 45 SE pins over about 50 by 30 um) gave
# 58 ps at its driver and 331 ps at nine SE pins 40 um away, against 0.32 ns; repair_design
# buffered it anew and its own estimate read the same pins at 223 ps, so the miss stayed.
# With the routed extraction loaded, this gives each net's loads that reach limit_ps their
# own buffer at their centroid, so that the resistive wire to them carries one input in place
# of the cluster. Call it between eco_begin and eco_end, before repair_design.
set ::eco_split_count 0
proc eco_split_slow_loads {limit_ps cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] < 4} continue
    set sta_net [get_nets -quiet [$net getName]]
    if {$sta_net eq ""} continue
    set slow {}
    set sx 0.0
    set sy 0.0
    foreach pin [get_pins -quiet -of_objects $sta_net -filter direction==input] {
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew < $limit_ps} continue
      lappend slow $pin
      # The pin's own shapes: a macro's centre lies far from its pins (engine run T9 put
      # the buffer of a lone lane pin at the lane's centre, for legalization to move).
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
      set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    if {![llength $slow]} continue
    set n [llength $slow]
    set x [expr {$sx / $n / $dbu}]
    set y [expr {$sy / $n / $dbu}]
    # Names are given, since insert_buffer crashed in making its own.
    while {[$block findInst eco_split_$::eco_split_count] ne "NULL" || [$block findNet eco_split_net_$::eco_split_count] ne "NULL"} {
      incr ::eco_split_count
    }
    insert_buffer -net $sta_net -load_pins $slow -buffer_cell $cell -location [list $x $y] \
      -buffer_name eco_split_$::eco_split_count -net_name eco_split_net_$::eco_split_count
    puts [format "eco: %d loads of %s at or over %.0f ps get their own %s at (%.2f, %.2f) um" \
            $n [$net getName] $limit_ps $cell $x $y]
    incr split
  }
  puts "eco: $split nets split for slew"
  return $split
}

# A BUFFER AT EACH PORT
# Every port that switches needs a buffer between it and the logic or the macro behind it
# (sign-off's electrical check). The flow's repairs leave some ports on logic (lane run R7:
# scan_in[5] on an SI pin, scan_mode on a gate, scan_out[1] from a flop). A buffer or an
# inverter serves. This puts one buffer, at the port, between each other port and all that
# it meets. Clock ports are the tree's. Call it before legalization: between eco_begin and
# eco_end on a routed database, or in placement.
proc eco_is_buffer {iterm} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]
}

proc eco_buffer_ports {cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set name [$bterm getName]
    if {$name in $clock_ports} continue
    set iterms [$net getITerms]
    if {![llength $iterms]} continue
    set bare 0
    foreach iterm $iterms {
      if {![eco_is_buffer $iterm]} {
        set bare 1
      }
    }
    if {!$bare} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    while {[$block findInst eco_port_$::eco_split_count] ne "NULL" || [$block findNet eco_port_net_$::eco_split_count] ne "NULL"} {
      incr ::eco_split_count
    }
    set sta_net [get_nets [$net getName]]
    if {[$bterm getIoType] eq "INPUT"} {
      set loads [get_pins -of_objects $sta_net -filter direction==input]
    } else {
      set loads [sta::get_port_pin [lindex [get_ports $name] 0]]
    }
    insert_buffer -net $sta_net -load_pins $loads -buffer_cell $cell -location [list $x $y] \
      -buffer_name eco_port_$::eco_split_count -net_name eco_port_net_$::eco_split_count
    puts [format "eco: port %s gets a %s at (%.2f, %.2f) um" $name $cell $x $y]
    incr count
  }
  puts "eco: $count ports buffered"
  return $count
}

# HOLD AT OUTPUT PORTS
# repair_timing -hold left lane run R8's scan_out[7] at -26.8 ps (RSZ-0064), where chain 7
# leaves a ring_clk register for a port held against clk's mean arrival. This puts delay in
# front of each output port whose hold slack lies under margin_ps: a cell of the first kind
# in cells, swapped for the next kind while the slack stays under the margin, and another
# cell when the last kind is not enough, at most limit cells a port. The cells go in front
# of the port's buffer, which keeps driving the port. R9 put one HB4xp67 straight at
# scan_out[7]: hold -26.8 to +10.6 ps, but the weak cell driving the port made the lane's
# ring_clk to scan_out[7] arc 591 ps at SS, 207 ps over the engine's functional scan_out
# budget (engine run T8 at global route). Call it after repair_timing -hold, between
# eco_begin and eco_end.
proc eco_hold_ports {margin_ps cells limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach port [get_ports -quiet *] {
    if {[get_property $port direction] ne "output"} continue
    set slack [get_property $port slack_min]
    if {$slack eq "" || $slack >= $margin_ps} continue
    set name [get_full_name $port]
    # The pin that the delay goes in front of: the input of the port's buffer, or the port.
    set bterm [$block findBTerm $name]
    set target [sta::get_port_pin $port]
    set box [$bterm getBBox]
    set loc [list [$box xMin] [$box yMin]]
    foreach iterm [[$bterm getNet] getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        set target [get_pins -of_objects [get_cells [$inst getName]] -filter direction==input]
        set loc [$inst getLocation]
      }
    }
    set before $slack
    set added {}
    while {$slack < $margin_ps && [llength $added] < $limit} {
      while {[$block findInst eco_hold_$::eco_split_count] ne "NULL" || [$block findNet eco_hold_net_$::eco_split_count] ne "NULL"} {
        incr ::eco_split_count
      }
      set inst_name eco_hold_$::eco_split_count
      insert_buffer -load_pins $target -buffer_cell [lindex $cells 0] \
        -location [list [expr {[lindex $loc 0] / double($dbu)}] [expr {[lindex $loc 1] / double($dbu)}]] \
        -buffer_name $inst_name -net_name eco_hold_net_$::eco_split_count
      # insert_buffer may add a number to the name: the new cell is the target's driver.
      set inst [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $target] -filter direction==output]]
      set inst_name [get_full_name $inst]
      set slack [get_property $port slack_min]
      set kind 0
      while {$slack < $margin_ps && $kind < [llength $cells] - 1} {
        incr kind
        replace_cell $inst_name [lindex $cells $kind]
        set slack [get_property $port slack_min]
      }
      lappend added "$inst_name [lindex $cells $kind]"
      set target [get_pins -of_objects $inst -filter direction==input]
      set loc [[sta::sta_to_db_inst $inst] getLocation]
      incr count
    }
    puts [format "eco: port %s hold %.1f -> %.1f ps with %s, setup slack %.1f ps" $name $before $slack \
            [join $added {, }] [get_property $port slack_max]]
  }
  puts "eco: $count delay cells at output ports"
  return $count
}
