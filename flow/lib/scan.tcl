# SCAN FLOPS AND CHAINS
# Synthesis maps every flop to DFFHQN, whose scan twin SDFH has the same D, CLK and QN.
# odb can't swap masters with different pins, so each flop is rebuilt under its own name.

# Module of every instance path in a hierarchical Yosys netlist.
proc netlist_modules {netlist top} {
  set handle [open $netlist]
  set text [read $handle]
  close $handle
  set children {}
  set module ""
  foreach line [split $text "\n"] {
    if {[regexp {^module\s+(\S+)\(} $line -> name] || [regexp {^module\s+(\S+)\s} $line -> name]} {
      set module [string trimleft $name "\\"]
      dict set children $module {}
    } elseif {$module ne "" && [regexp {^  (\S+)\s+(\S+)\s+\($} $line -> type name]} {
      dict lappend children $module [list [string trimleft $type "\\"] [string trimleft $name "\\"]]
    }
  }
  set found [dict create]
  set pending [list [list $top ""]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] module prefix
    set pending [lrange $pending 1 end]
    if {![dict exists $children $module]} continue
    foreach child [dict get $children $module] {
      lassign $child type name
      if {![dict exists $children $type]} continue
      dict set found "$prefix$name" $type
      lappend pending [list $type "$prefix$name/"]
    }
  }
  return $found
}

# Flops left out of scan: every flop below a module in skip_modules, and the first stage
# (register meta) of every instance of a module in first_stage_modules.
proc unscanned_prefixes {netlist top skip_modules first_stage_modules} {
  set prefixes {}
  dict for {path module} [netlist_modules $netlist $top] {
    set path [string map {[ \\[ ] \\]} $path]
    foreach pattern $skip_modules {
      if {[string match $pattern $module]} { lappend prefixes "$path/*" }
    }
    foreach pattern $first_stage_modules {
      if {[string match $pattern $module]} { lappend prefixes "$path/meta*" }
    }
  }
  return $prefixes
}

proc scan_swap {enable_port unscanned} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [[$block findBTerm $enable_port] getNet]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavour]} continue
    set name [$inst getName]
    set plain [string map {\\ ""} $name]
    set skip 0
    foreach pattern $unscanned {
      if {[string match $pattern $plain]} { set skip 1 }
    }
    if {$skip} {
      incr kept
      continue
    }
    set nets {}
    foreach term {D CLK QN} {
      dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] $name]
    dict for {term net} $nets {
      if {$net ne "NULL"} { [$inst findITerm $term] connect $net }
    }
    [$inst findITerm SE] connect $enable
    incr swapped
  }
  puts "scan: $swapped flops swapped to SDFH, $kept left out"
  return $swapped
}

# Clock port that reaches a clock pin, through buffers, inverters and clock gates.
proc clock_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq ""} { return "" }
    set net $next
  }
  return ""
}

# The net on an output pin, made under the given name where the pin drives nothing yet.
proc output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Serpentine order over rows of band_um, west to east on even rows, east to west on odd ones.
proc serpentine {insts band_um} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / ($band_um * $dbu))}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Nearest clock gate above a clock pin's net, or the root where there is none.
proc clock_gate {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return root }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst getName] }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return root }
    set net [$iterm getNet]
  }
  return root
}

# Flops grouped by clock gate, groups in serpentine order of their centres, and each
# group in serpentine order. Neighbours in a chain then share the last branch of the
# tree, so shift paths see little skew and need few hold buffers.
proc gate_order {insts band_um} {
  set groups [dict create]
  foreach inst $insts {
    dict lappend groups [clock_gate [[$inst findITerm CLK] getNet]] $inst
  }
  set centres {}
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  dict for {gate members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $members]
    set row [expr {int($sum_y / $count / ($band_um * $dbu))}]
    set along [expr {$row % 2 ? -$sum_x / $count : $sum_x / $count}]
    lappend centres [list $row $along $gate]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $centres]] {
    lappend ordered {*}[serpentine [dict get $groups [lindex $entry 2]] $band_um]
  }
  puts "scan: [dict size $groups] clock-gate groups"
  return $ordered
}

# Stitch chains in placement order. Flops of each clock port are ordered apart and the
# orders joined, so a chain changes trees at most once, through a DLLx1 lockup latch
# clocked like the flop that launches into it.
proc scan_stitch {chains in_format out_format first_index band_um} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set by_clock [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set source [clock_source [[$inst findITerm CLK] getNet]]
    dict lappend by_clock $source $inst
  }
  # clk's flops come last, so that every chain ends on clk: scan_out is held against
  # clk's mean arrival in shift and budgeted from clk in the functional mode. Lane run R9,
  # whose chain 7 ended on ring_clk, met the first with a delay cell that broke the second
  # at the engine by 207.6 ps (engine run T8).
  set sources [lsort [dict keys $by_clock]]
  if {"clk" in $sources} {
    set sources [concat [lsearch -all -inline -not -exact $sources clk] clk]
  }
  set order {}
  foreach source $sources {
    puts "scan: [llength [dict get $by_clock $source]] flops on clock '$source'"
    lappend order {*}[gate_order [dict get $by_clock $source] $band_um]
  }
  set total [llength $order]
  set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
  set latches 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set members [lrange $order $first $last]
    # A chain must not end on a synchronizer's first stage.
    if {[string match *meta* [[lindex $members end] getName]] && [llength $members] > 1} {
      set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    }
    set index [expr {$first_index + $chain}]
    set net [[$block findBTerm [format $in_format $index]] getNet]
    set previous ""
    foreach inst $members {
      if {$previous ne ""} {
        set net [output_net $previous QN "scan_${index}_[incr link($index)]"]
        set from [clock_source [[$previous findITerm CLK] getNet]]
        set to [clock_source [[$inst findITerm CLK] getNet]]
        if {$from ne $to} {
          set latch [odb::dbInst_create $block $latch_master "scan_lockup_${index}_$latches"]
          lassign [$previous getLocation] x y
          $latch setLocation $x $y
          $latch setPlacementStatus PLACED
          [$latch findITerm D] connect $net
          [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
          set net [output_net $latch Q "scan_${index}_[incr link($index)]"]
          incr latches
        }
      }
      [$inst findITerm SI] connect $net
      set previous $inst
    }

    # The last flop drives scan_out, through a buffer where its output already reaches a port.
    set port [$block findBTerm [format $out_format $index]]
    set old [$port getNet]
    set net [output_net $previous QN "scan_${index}_out"]
    if {[llength [$net getBTerms]]} {
      set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$index"]
      lassign [$previous getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block "scan_${index}_out"]
      [$buffer findITerm Y] connect $net
    }
    $port disconnect
    $port connect $net
    set drivers [$old getITerms]
    if {[llength [$old getBTerms]] == 0 && [llength $drivers] <= 1} {
      foreach iterm $drivers {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
    puts "scan: chain $index has [llength $members] flops"
  }
  puts "scan: $latches lockup latches"
}

# CHAIN DEFINITION
# Chains are traced from the database, through buffers and inverters, so the written
# definition holds what the layout holds. A hard block's chain counts its own flops,
# read from that block's definition.
proc scan_next_loads {net} {
  set found {}
  set pending [list [list $net 0]]
  set seen [dict create]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net inversions
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName] $inversions] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {[string match DLLx* $master] && $pin eq "D"} {
        lappend found [list latch $inst $inversions]
      } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> chain]} {
        lappend found [list block $inst $inversions $chain]
      } elseif {[regexp {^(BUF|HB|INV)} $master kind]} {
        set output [$inst findITerm Y]
        if {[$output getNet] eq "NULL"} continue
        lappend pending [list [$output getNet] [expr {$inversions + ($kind eq "INV")}]]
      }
    }
  }
  return $found
}

proc scan_write_chains {file count in_format out_format {block_chains ""}} {
  set lengths [dict create]
  if {$block_chains ne ""} {
    set handle [open $block_chains]
    foreach line [split [read $handle] "\n"] {
      if {[regexp {^chain (\d+) \S+ \S+ (\d+) \d+ (\d)$} $line -> index flops invert]} {
        dict set lengths $index [list $flops $invert]
      }
    }
    close $handle
  }
  set block [ord::get_db_block]
  set handle [open $file.tmp w]
  puts $handle "# Scan chains of [$block getName], traced from the database by flow/lib/scan.tcl"
  set failures 0
  for {set index 0} {$index < $count} {incr index} {
    set in_port [format $in_format $index]
    set out_port [format $out_format $index]
    set net [[$block findBTerm $in_port] getNet]
    set elements {}
    set flops 0
    set latches 0
    set parity 0
    set ended ""
    while {$ended eq ""} {
      set loads [scan_next_loads $net]
      set scan_loads [lsearch -all -inline -not -index 0 $loads port]
      set ports [lsearch -all -inline -index 0 $loads port]
      set own [lsearch -exact -inline -index 1 $ports $out_port]
      if {[llength $scan_loads] == 0 && $own ne ""} {
        set parity [expr {($parity + [lindex $own 2]) % 2}]
        set ended $out_port
        break
      }
      if {[llength $scan_loads] != 1} {
        set ended "broken after [llength $elements] elements ([llength $scan_loads] scan loads, [llength $ports] ports)"
        break
      }
      lassign [lindex $scan_loads 0] kind inst inversions chain
      set parity [expr {($parity + $inversions) % 2}]
      switch $kind {
        flop {
          lappend elements [list [string map {\\ ""} [$inst getName]] [[$inst getMaster] getName]]
          incr flops
          set parity [expr {($parity + 1) % 2}]
          set net [[$inst findITerm QN] getNet]
        }
        latch {
          lappend elements [list [string map {\\ ""} [$inst getName]] [[$inst getMaster] getName]]
          incr latches
          set net [[$inst findITerm Q] getNet]
        }
        block {
          lappend elements [list "[string map {\\ ""} [$inst getName]]:$chain" [[$inst getMaster] getName]]
          lassign [dict get $lengths $chain] block_flops invert
          incr flops $block_flops
          set parity [expr {($parity + $invert) % 2}]
          set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
        }
      }
      if {$net eq "NULL"} {
        set ended "broken after [llength $elements] elements (no output net)"
      }
    }
    if {$ended ne $out_port} {
      puts "scan: chain $index from $in_port is $ended, not at $out_port"
      incr failures
      continue
    }
    puts $handle "chain $index $in_port $out_port $flops $latches $parity"
    set position 0
    foreach element $elements {
      puts $handle "$index $position [join $element]"
      incr position
    }
    puts "scan: chain $index traced, $flops flops, $latches lockup latches, invert $parity"
  }
  close $handle
  if {$failures} {
    error "scan: $failures chains could not be traced"
  }
  file rename -force $file.tmp $file
}
