# ONE DETAILED ROUTE OF AN ECO ROUND (flow/lib/eco_route.tcl)
# ROUTE_IN is routed with the layers ROUTE_SIGNAL and ROUTE_CLOCK, then the leftovers
# (route_leftovers, flow/lib/eco.tcl), and the result is written to ROUTE_OUT. On a
# DRT-1231 stop the wires of every net on the cells within 1 um of the named pin's cell
# are destroyed, ROUTE_IN is written again with that change, and the session exits with
# status 2, so that the next try starts in a new session. Destroyed nets keep their
# guides in the database.
source flow/lib/kit.tcl
source flow/lib/eco.tcl
set_thread_count $::env(THREADS)
read_db $::env(ROUTE_IN)
set_routing_layers -signal $::env(ROUTE_SIGNAL) -clock $::env(ROUTE_CLOCK)
set_global_routing_layer_adjustment $::env(ROUTE_SIGNAL) $::env(ROUTE_ADJUST)
set report $::env(ROUTE_REPORT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The error that the command returns is only "DRT-1231"; the pin is in the router's log
# line, which is captured while it still goes to the log.
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $report -droute_end_iter 64 -verbose 1} message]
set log [utl::teeStringEnd]
if {!$failed} {
  puts "route: [route_leftovers $report 2 32] violations left"
  write_db $::env(ROUTE_OUT)
  exit 0
}
if {![string match "*DRT-1231*" $message]} {
  error $message
}
set insts {}
foreach {- pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $log] {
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
write_db $::env(ROUTE_IN)
puts "eco: stopped on DRT-1231 at [llength $insts] cells, $destroyed more wires destroyed"
exit 2
