# DETAILED ROUTE OF AN ECO ROUND, IN SESSIONS OF ITS OWN
# Sourced after flow/lib/eco.tcl. The ECO rounds of both levels call eco_route_round and go
# on in a new session of their own script (eco_next_phase). The older eco_route in
# flow/lib/eco.tcl, which routed again in the same session after a DRT-1231 stop, is no
# longer called; it stays in that file, unchanged, so that the lane's global-route stage,
# which reads the file, keeps its content sum in a build folder that has run it.
#
# Why a session of its own: in the repairs' build at 0add3f3 the lane round's first
# detailed route stopped on DRT-1231 (a scan flop's SE pin without access point) at 20% of
# its first pass, and the router's own count stood at 192 violations from that moment.
# Every later route in that session ended at the same 192 between the same nets, with new
# guides and with every signal wire but the clock nets' destroyed; two leftover tries did
# not change them. A router session keeps what a stopped pass left, so each try after a
# stop now starts from the saved database in a new session.

# Writes the session's database, routes it in sessions of flow/lib/eco_route_session.tcl
# until one ends without a DRT-1231 stop, at most TRIES, and leaves the result in
# ROUTED_ODB. Each session's log is LOG_STEM_N.log.
proc eco_route_round {report tries routed_odb log_stem signal_layers clock_layers adjustment} {
  set unrouted [file rootname $routed_odb]_unrouted.odb
  write_db $unrouted
  for {set try 1} {$try <= $tries} {incr try} {
    set log ${log_stem}_$try.log
    set failed [catch {exec env ROUTE_IN=$unrouted ROUTE_OUT=$routed_odb ROUTE_REPORT=$report \
                          ROUTE_SIGNAL=$signal_layers ROUTE_CLOCK=$clock_layers ROUTE_ADJUST=$adjustment \
                          openroad -no_init -no_splash -exit -threads $::env(THREADS) \
                          flow/lib/eco_route_session.tcl > $log 2>@1} message options]
    if {!$failed} {
      catch {exec grep -E {^route: [0-9]+ violations left} $log} last
      puts "eco: route session $try ended: $last"
      file delete $unrouted
      return
    }
    set status [dict get $options -errorcode]
    if {[lindex $status 0] eq "CHILDSTATUS" && [lindex $status 2] == 2} {
      catch {exec grep -E {^eco: stopped on DRT-1231} $log} last
      puts "eco: route session $try: $last"
      continue
    }
    error "eco: route session $try failed ($message), see $log"
  }
  error "eco: detailed route still stops on DRT-1231 after $tries sessions"
}

# Goes on with SCRIPT in a new session whose ECO_PHASE is PHASE and ECO_INPUT is INPUT; its
# output goes where this session's goes.
proc eco_next_phase {script phase input} {
  puts "eco: phase $phase on [file tail $input]"
  exec env ECO_PHASE=$phase ECO_INPUT=$input \
    openroad -no_init -no_splash -exit -threads $::env(THREADS) $script >@stdout 2>@stderr
}
