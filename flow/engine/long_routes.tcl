# LONG ROUTES
# repair_design buffers a net along its Steiner tree, which runs straight over the lanes,
# while the global router takes the nets of the south-edge pins and of far lane pins round
# the lanes: through the 6 um strip along the die edge and up a channel between lanes, on
# M2 and M3. Engine run T9's net from the ring_din[4] port buffer to u_ring_master ran
# 223 um that way (68 um of M2, 111 um of M3, 44 um of M4) for a Steiner length of 140 um,
# with 48 fF of wire and 475 ps of slew at its load on the global routes (560 ps routed),
# and repair_design could not mend it, since the buffers it placed on the straight line fell
# inside a lane and were legalized back to the line's ends.
#
# This buffers such nets where their global route actually runs: a load pin that reaches
# limit_ps on the global routes' parasitics on a route of at least min_um, or long_limit_ps
# on a route of at least long_um, gets a buffer at the middle of the routed path from the
# driver to it, at the nearest gcell of that path that lies outside every macro. Each pass
# halves the worst routes; the caller routes again and estimates between passes. Needs the
# guides of the last global route (guide_file).

proc lr_macro_boxes {margin_dbu} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set b [$inst getBBox]
    lappend boxes [list [expr {[$b xMin] - $margin_dbu}] [expr {[$b yMin] - $margin_dbu}] \
                        [expr {[$b xMax] + $margin_dbu}] [expr {[$b yMax] + $margin_dbu}]]
  }
  return $boxes
}

proc lr_in_boxes {x y boxes} {
  foreach b $boxes {
    lassign $b x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
  }
  return 0
}

# Guides of the named nets: net name -> list of {xlo ylo xhi yhi}.
proc lr_read_guides {guide_file names} {
  set guides [dict create]
  set f [open $guide_file]
  set cur ""
  while {[gets $f line] >= 0} {
    if {$line eq "("} continue
    if {$line eq ")"} { set cur ""; continue }
    if {$cur eq ""} {
      set cur [expr {[dict exists $names $line] ? $line : "-"}]
      continue
    }
    if {$cur ne "-"} { dict lappend guides $cur [lrange $line 0 3] }
  }
  close $f
  return $guides
}

# The pin's centre in dbu: an ITerm's shapes or a port's.
proc lr_pin_xy {pin} {
  if {[catch {sta::sta_to_db_pin $pin} db_pin] || $db_pin eq "NULL" || $db_pin eq ""} {
    set db_pin [[ord::get_db_block] findBTerm [get_full_name $pin]]
  }
  set b [$db_pin getBBox]
  return [list [expr {([$b xMin] + [$b xMax]) / 2}] [expr {([$b yMin] + [$b yMax]) / 2}]]
}

# Shortest gcell path over the net's guides (all layers as one plane) from one point to
# another, as a list of {i j}.
proc lr_path {rects gcell from to} {
  set adj [dict create]
  foreach r $rects {
    lassign $r x0 y0 x1 y1
    set i0 [expr {$x0 / $gcell}]
    set j0 [expr {$y0 / $gcell}]
    set i1 [expr {($x1 - 1) / $gcell}]
    set j1 [expr {($y1 - 1) / $gcell}]
    for {set i $i0} {$i <= $i1} {incr i} {
      for {set j $j0} {$j <= $j1} {incr j} {
        dict lappend adj "$i $j"
        if {$i < $i1} { dict lappend adj "$i $j" "[expr {$i + 1}] $j"; dict lappend adj "[expr {$i + 1}] $j" "$i $j" }
        if {$j < $j1} { dict lappend adj "$i $j" "$i [expr {$j + 1}]"; dict lappend adj "$i [expr {$j + 1}]" "$i $j" }
      }
    }
  }
  set ends {}
  foreach p [list $from $to] {
    lassign $p x y
    set best ""
    set best_d 0
    foreach node [dict keys $adj] {
      lassign $node i j
      set d [expr {abs($i * $gcell + $gcell / 2 - $x) + abs($j * $gcell + $gcell / 2 - $y)}]
      if {$best eq "" || $d < $best_d} { set best $node; set best_d $d }
    }
    lappend ends $best
  }
  lassign $ends start goal
  if {$start eq ""} { return {} }
  set prev [dict create $start ""]
  set queue [list $start]
  set head 0
  while {$head < [llength $queue]} {
    set node [lindex $queue $head]
    incr head
    if {$node eq $goal} break
    foreach next [lsort -unique [dict get $adj $node]] {
      if {[dict exists $prev $next]} continue
      dict set prev $next $node
      lappend queue $next
    }
  }
  if {![dict exists $prev $goal]} { return {} }
  set path {}
  for {set node $goal} {$node ne ""} {set node [dict get $prev $node]} {
    set path [linsert $path 0 $node]
  }
  return $path
}

proc split_long_routes {guide_file limit_ps min_um long_limit_ps long_um cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set min_dbu [expr {$min_um * $dbu}]
  set long_dbu [expr {$long_um * $dbu}]
  set low_limit [expr {min($limit_ps, $long_limit_ps)}]
  # Candidates: signal nets whose pins span at least min_um, with a load at the limit, and
  # lane outputs at the limit.
  set worst [dict create]
  set at_macro [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set n [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$n < 2} continue
    set sta_net [get_nets -quiet [$net getName]]
    if {$sta_net eq ""} continue
    set drivers [get_pins -quiet -of_objects $sta_net -filter direction==output]
    set drivers [concat $drivers [get_ports -quiet -of_objects $sta_net -filter direction==input]]
    if {[llength $drivers] != 1} continue
    # A lane output at the limit gets a buffer at its pin for all of its loads: the lanes
    # drive some ports through long wires of their own (lane R10's bist_fail[1], an INVx1
    # 51 um inside, 14.6 fF on the pin), so any engine wire beyond the pin is too much.
    # A lane output with a load long_um or more from its pin gets one too, whatever its
    # slew: repaired T18's scan_out[6] ran 168 um of M4 and M5 from lane 0's pin to its port
    # buffer, which the engine's timing on R15's view read at 259 ps of slew and +20 ps of
    # setup slack, and flat timing at -71.9 ps, 181 ps later (the lane's wire4326, a
    # BUFx16f, driving its own route to the pin and the engine's).
    set driver [lindex $drivers 0]
    set loads [concat [get_pins -quiet -of_objects $sta_net -filter direction==input] \
                      [get_ports -quiet -of_objects $sta_net -filter direction==output]]
    if {![catch {sta::sta_to_db_pin $driver} db_driver] && $db_driver ne "NULL" && $db_driver ne "" && [[[$db_driver getInst] getMaster] getType] eq "BLOCK"} {
      set slew [get_property $driver slew_max]
      set far 0
      lassign [lr_pin_xy $driver] dx dy
      foreach pin $loads {
        lassign [lr_pin_xy $pin] lx ly
        set far [expr {max($far, abs($dx - $lx) + abs($dy - $ly))}]
      }
      if {($slew ne "" && $slew >= $limit_ps) || $far >= $long_dbu} {
        dict set at_macro [$net getName] [list $sta_net $driver [expr {$slew eq "" ? 0 : $slew}] $far]
        continue
      }
    }
    set slow ""
    set slow_slew 0
    foreach pin $loads {
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew < $low_limit || $slew <= $slow_slew} continue
      set slow $pin
      set slow_slew $slew
    }
    if {$slow eq ""} continue
    lassign [lr_pin_xy [lindex $drivers 0]] dx dy
    lassign [lr_pin_xy $slow] lx ly
    if {abs($dx - $lx) + abs($dy - $ly) < $min_dbu / 2} continue
    dict set worst [$net getName] [list $sta_net [lindex $drivers 0] $slow $slow_slew $dx $dy $lx $ly \
                                     [get_property $slow slack_max]]
  }
  # Every figure is read above. The buffers go in on placement estimates, so that no
  # insertion reroutes incrementally: the global router's 3D maze route stopped there on
  # GRT-0183 (heap underflow; eco_port_net_0688 at lane 1's scan_out[4]) in the repaired
  # RTL's first engine, and the caller routes in full after the insertions anyway.
  estimate_parasitics -placement
  set split 0
  dict for {name info} $at_macro {
    lassign $info sta_net driver slew far
    lassign [lr_pin_xy $driver] x y
    insert_buffer -net $sta_net -buffer_cell $cell \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name lane_out_ -net_name lane_out_net_
    puts [format "long routes: %s, %.0f ps at lane output %s, farthest load %.1f um, a buffer at its pin (%.2f, %.2f) um" \
            $name $slew [get_full_name $driver] [expr {double($far) / $dbu}] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr split
  }
  if {![dict size $worst]} {
    puts "long routes: no load at or over $low_limit ps on a long route"
    puts "long routes: $split nets buffered"
    return $split
  }
  set guides [lr_read_guides $guide_file $worst]
  set boxes [lr_macro_boxes [expr {int(0.2 * $dbu)}]]
  dict for {name info} $worst {
    lassign $info sta_net driver slow slew dx dy lx ly slack
    if {![dict exists $guides $name]} {
      puts "long routes: $name has no guide"
      continue
    }
    set rects [dict get $guides $name]
    set gcell 0
    foreach r $rects {
      lassign $r x0 y0 x1 y1
      set w [expr {min($x1 - $x0, $y1 - $y0)}]
      if {$gcell == 0 || $w < $gcell} { set gcell $w }
    }
    set path [lr_path $rects $gcell [list $dx $dy] [list $lx $ly]]
    set len [llength $path]
    if {$len * $gcell < $min_dbu} continue
    if {$slew < ($len * $gcell >= $long_dbu ? $long_limit_ps : $limit_ps)} continue
    # Under limit_ps only paths with setup slack to spare: on T10's global routes the long
    # rule alone added a buffer on rst_n's way to desc_tvalid and pyr_req_valid, which then
    # missed by 29.4 ps. A lane output is buffered whatever its slack, since the lane's
    # Liberty view hides its delay into such a wire: flat timing of T10 read -107.8 ps at SS
    # from lane 1's kernel register through its scan_out pin and 476 ps of M3 channel wire
    # to scan_out[15], a path that the engine's own timing passed.
    set from_lane [expr {![catch {sta::sta_to_db_pin $driver} db_driver] && $db_driver ne "NULL" \
                           && $db_driver ne "" && [[[$db_driver getInst] getMaster] getType] eq "BLOCK"}]
    if {$slew < $limit_ps && !$from_lane} {
      if {$slack eq "" || $slack < 100} continue
    }
    # The gcell nearest the middle of the path that lies outside the macros and their halo,
    # within its middle 70%: a buffer nearer an end than that shortens the long wire little.
    set best ""
    for {set k 0} {$k < $len / 2} {incr k} {
      foreach m [list [expr {$len / 2 - $k}] [expr {$len / 2 + $k}]] {
        if {$m < 0.15 * $len || $m > 0.85 * $len} continue
        lassign [lindex $path $m] i j
        set x [expr {$i * $gcell + $gcell / 2}]
        set y [expr {$j * $gcell + $gcell / 2}]
        if {![lr_in_boxes $x $y $boxes]} { set best [list $x $y $m]; break }
      }
      if {$best ne ""} break
    }
    if {$best eq ""} {
      # A route over a lane has no place for a buffer in its middle; a lane output that
      # drives one gets its buffer at its pin.
      if {![catch {sta::sta_to_db_pin $driver} db_driver] && $db_driver ne "NULL" && $db_driver ne "" \
            && [[[$db_driver getInst] getMaster] getType] eq "BLOCK"} {
        insert_buffer -net $sta_net -buffer_cell $cell \
          -location [list [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}]] \
          -buffer_name lane_out_ -net_name lane_out_net_
        puts [format "long routes: %s, %.0f ps at %s over a %.1f um route with no room in its middle, a buffer at lane output %s" \
                $name $slew [get_full_name $slow] [expr {double($len * $gcell) / $dbu}] [get_full_name $driver]]
        incr split
        continue
      }
      puts [format "long routes: %s, %.0f ps at %s: no gcell outside the macros in the middle of its %.1f um route" \
              $name $slew [get_full_name $slow] [expr {double($len * $gcell) / $dbu}]]
      continue
    }
    lassign $best x y m
    # The names are prefixes, which insert_buffer makes unique.
    insert_buffer -net $sta_net -load_pins [list $slow] -buffer_cell $cell \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name long_route_ -net_name long_route_net_
    puts [format "long routes: %s, %.0f ps at %s over a %.1f um route, a buffer at %.0f%% of it (%.2f, %.2f) um" \
            $name $slew [get_full_name $slow] [expr {double($len * $gcell) / $dbu}] \
            [expr {100.0 * $m / $len}] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr split
  }
  puts "long routes: $split nets buffered"
  return $split
}

# Global route with the options in ::grt_options, then up to passes rounds of buffering
# on the routes, each legalized and routed again in full and judged on the global routes'
# parasitics. Loads at 80% of the 320 ps slew limit count on routes of 60 um or more,
# since T9's detailed routes read up to 1.4 times the global routes' slew on such nets (a
# port buffer's input, 270 ps against 387 ps), and loads from 150 ps on routes of 100 um
# or more: T10's south-edge nets, which run down the channels between the south lanes on
# M3, read 1.6 to 1.9 times their global-route slew on the detailed routes
# (eco_port_0689/A, 142 um of M3 beside lane 4: 183 ps against 354 ps).
proc route_and_split {congestion_report guide_file passes} {
  global_route {*}$::grt_options -congestion_report_file $congestion_report \
    -guide_file $guide_file
  for {set pass 1} {$pass <= $passes} {incr pass} {
    estimate_parasitics -global_routing
    if {![split_long_routes $guide_file 256 60 150 100 BUFx4f_ASAP7_75t_R]} break
    detailed_placement
    check_placement -verbose
    global_route {*}$::grt_options -congestion_report_file $congestion_report \
      -guide_file $guide_file
  }
}
