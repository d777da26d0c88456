# DETAILED ROUTE OF AN ECO ROUND
# Sourced after flow/lib/eco.tcl, whose procedures it uses (drc_markers, route_leftovers,
# eco_index_insts, eco_insts_in). The ECO rounds of both levels call eco_route_round.
# The older eco_route in flow/lib/eco.tcl, which routed again in place after a DRT-1231
# stop, is no longer called; it stays in that file, unchanged, so that the lane's
# global-route stage, which reads the file, keeps its content sum in a build folder that
# has run it.
#
# First an incremental route of the nets that the round destroyed, at most 12 passes (the
# rounds that routed clean took 4 to 7). Where it stops on a pin without access point
# (DRT-1231) or leaves violations, the wires of every signal net but the clock nets are
# destroyed, and the block is routed again, globally and then in detail, as in the
# global-route and routed stages. The repairs' build at 0add3f3 showed why the incremental route cannot
# always finish: after a DRT-1231 stop its route held 468 violations from the 6th pass to
# the 64th, and with the clock nets' rule off 192, every one between a net that the round
# had touched and one it had not, such as a new port buffer's net laid on the same M5
# track as an old net over 20 um; two leftover tries of about an hour each
# did not change the count. The clock nets keep their wires, since their rule is off by
# then and the router reads them back clean (engine trial T16).
proc eco_route_round {report tries} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $report -droute_end_iter 12 -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    lassign [drc_markers $report] count
    if {$count == 0} {
      puts "route: incremental route clean"
      return
    }
    puts "route: incremental route left $count violations"
  } elseif {[string match "*DRT-1231*" $message]} {
    puts "route: incremental route stopped on DRT-1231"
  } else {
    error $message
  }
  eco_route_full $report $tries
}

proc eco_route_full {report tries} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "route: $destroyed signal wires destroyed for a full route"
  # New guides for every net. With the guides of the incremental global route, a full
  # detailed route of the repairs' lane ended at the same 192 violations between the same
  # nets as the incremental one, so the guides, not the old wires, held them.
  global_route -critical_nets_percentage 0 -verbose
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
    # Only clock wires are left; those within 1 um of the pin's cell go too.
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
    puts "eco: full route try $try stopped on DRT-1231 at [llength $insts] cells, $destroyed more wires destroyed"
    global_route -start_incremental
    global_route -end_incremental -critical_nets_percentage 0
  }
  error "eco: detailed route still stops on DRT-1231 after $tries tries"
}
