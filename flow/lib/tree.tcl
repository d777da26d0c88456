# CLOCK-GATE BALANCING
# The tree builder places clock gates on its macro tree and leaves their arrivals spread
# by over 100 ps, so registers behind different gates are skewed. After the tree is
# built, the early gates and macro clock pins get buffers ahead of their clock pin until
# each gate's mean register arrival meets the mean arrival of the ungated registers. One
# buffer a gate is added in each round while it brings the gate nearer. A buffer ahead
# of a macro's clock pin adds about three times a gate's step, since it drives a long pin.

# Clock pins below a net, through buffers and inverters.
proc tree_sinks {net} {
  set pins {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} { lappend pending $next }
      } else {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / max(1, [llength $pins])}]
}

# Gates whose clock reaches them from clock_port, with the register pins below each, and
# each SRAM clock pin as a group of its own.
proc clock_gate_groups {clock_port} {
  set groups [dict create]
  set root_pins {}
  set pending [list [[[ord::get_db_block] findBTerm $clock_port] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} { lappend pending $next }
      } elseif {[string match ICG* $master]} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} { dict set groups [$inst getName] [tree_sinks $gated] }
      } elseif {[[$inst getMaster] isBlock]} {
        # A hard block's clock pin is reached early by its own insertion delay, which
        # the tree builder already allows for.
        if {![string match fake* [[$inst getMaster] getName]]} continue
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        dict set groups "[$inst getName]|[[$iterm getMTerm] getName]" [list $pin]
      } else {
        lappend root_pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return [list $root_pins $groups]
}

proc balance_clock_gates {clock_port buffer step_ps rounds} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set steps [dict create]
  set before [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    lassign [clock_gate_groups $clock_port] root_pins groups
    set target [mean_arrival $root_pins]
    set inserted 0
    dict for {gate pins} $groups {
      set late [expr {[mean_arrival $pins] - $target}]
      if {[dict exists $before $gate]} {
        dict set steps $gate [expr {$late - [dict get $before $gate]}]
        dict unset before $gate
      }
      set step [expr {[string first | $gate] >= 0 ? 3 * $step_ps : $step_ps}]
      if {[dict exists $steps $gate]} { set step [dict get $steps $gate] }
      if {[info exists ::env(TREE_DEBUG)]} { puts [format "  %-60s %7.1f %5.1f" $gate $late $step] }
      if {-$late < $step / 2} continue

      set bar [string first | $gate]
      if {$bar >= 0} {
        set inst [$block findInst [string range $gate 0 [expr {$bar - 1}]]]
        set term [string range $gate [expr {$bar + 1}] end]
      } else {
        set inst [$block findInst $gate]
        set term CLK
      }
      set pin [get_pins "[$inst getName]/$term"]
      set box [[$inst findITerm $term] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr inserted
      insert_buffer -buffer_cell $buffer -net [get_nets -of_objects $pin] -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name "gate_delay_${clock_port}_${round}_$inserted" -net_name "gate_delay_${clock_port}_${round}_${inserted}_net"
      dict set before $gate $late
    }
    puts [format "balance %s round %d: register mean %.1f ps, %d gates, %d buffers" \
      $clock_port $round $target [dict size $groups] $inserted]
    if {$inserted == 0} break
    estimate_parasitics -placement
  }
  lassign [clock_gate_groups $clock_port] root_pins groups
  set target [mean_arrival $root_pins]
  set worst 0.0
  dict for {gate pins} $groups {
    set worst [expr {max($worst, abs([mean_arrival $pins] - $target))}]
  }
  puts [format "balance %s: register mean %.1f ps, worst gate offset %.1f ps" $clock_port $target $worst]
}

# HARD BLOCK CLOCK PINS
# Midpoint of a block's clock insertion delay, from its timing model at the slow corner.
proc block_insertion {lib_file pin} {
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "tree: no pin $pin in $lib_file"
  }
  set end [string first "pin(" $text [expr {$start + 5}]]
  set block [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
  set values {}
  foreach kind {min max} {
    set pattern [format {%s_clock_tree_path;\s*cell_rise\(scalar\)\s*.\s*values\("([0-9.]+)"} $kind]
    if {![regexp $pattern $block -> value]} {
      error "tree: no ${kind}_clock_tree_path on $pin in $lib_file"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# Block clock pins leave their clock net before the tree is built, so the tree builder
# neither balances the spine to them nor delays the spine by their whole insertion.
proc detach_block_clocks {master terms} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    foreach term $terms {
      set iterm [$inst findITerm $term]
      if {[$iterm getNet] eq "NULL"} continue
      lappend detached [list $inst $term]
      $iterm disconnect
    }
  }
  return $detached
}

# The block pins get a net of their own from the clock port, behind one root buffer.
proc attach_block_clocks {detached clock_port root_buffer} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $clock_port] getNet]
  set box [[$block findBTerm $clock_port] getBBox]
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $root_buffer] "block_clock_root_$clock_port"]
  $root setLocation [$box xMin] [$box yMax]
  $root setPlacementStatus PLACED
  [$root findITerm A] connect $port_net
  set net [odb::dbNet_create $block "block_clock_$clock_port"]
  [$root findITerm Y] connect $net
  foreach entry $detached {
    lassign $entry inst term
    if {$term eq $clock_port} {
      [$inst findITerm $term] connect $net
    }
  }
  return $net
}

# Each block pin is brought to the spine registers' mean arrival less the block's own
# insertion: early pins get delay buffers ahead of them, and when the pins are late,
# the spine tree gets one ahead of its root instead.
proc balance_block_clocks {clock_port block_net insertion buffer step_ps rounds} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port_net [[$block findBTerm $clock_port] getNet]
  for {set round 1} {$round <= $rounds} {incr round} {
    lassign [clock_gate_groups $clock_port] root_pins groups
    set target [expr {[mean_arrival $root_pins] - $insertion}]
    set pins [tree_sinks $block_net]
    set latest -1e9
    set inserted 0
    foreach pin $pins {
      set arrival [get_property [get_pins $pin] arrival_max_rise]
      set latest [expr {max($latest, $arrival)}]
      if {$target - $arrival < $step_ps} continue
      set iterm [[$block findInst [file dirname $pin]] findITerm [file tail $pin]]
      set box [$iterm getBBox]
      incr inserted
      insert_buffer -buffer_cell $buffer -net [get_nets -of_objects [get_pins $pin]] -load_pins [get_pins $pin] \
        -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
        -buffer_name "block_delay_${clock_port}_${round}_$inserted" -net_name "block_delay_${clock_port}_${round}_${inserted}_net"
    }
    if {$latest - $target > $step_ps} {
      # Pins are late: delay every other load of the port net.
      set loads {}
      foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[$iterm getInst] getName] eq "block_clock_root_$clock_port"} continue
        lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
      set box [[$block findBTerm $clock_port] getBBox]
      incr inserted
      insert_buffer -buffer_cell $buffer -net [get_nets -of_objects [lindex $loads 0]] -load_pins $loads \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMax] / double($dbu) + 1.0}]] \
        -buffer_name "spine_delay_${clock_port}_$round" -net_name "spine_delay_${clock_port}_${round}_net"
    }
    puts [format "blocks %s round %d: register mean %.1f ps, pin target %.1f ps, latest pin %.1f ps, %d buffers" \
      $clock_port $round [mean_arrival $root_pins] $target $latest $inserted]
    if {$inserted == 0} break
    estimate_parasitics -placement
  }
}
