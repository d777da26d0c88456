source flow/lib/kit.tcl

set level $::env(LEVEL)
set mode $::env(MODE)
set_thread_count 1
set failures 0

proc fail {message} {
  global failures
  puts "GATE FAIL: $message"
  incr failures
}

foreach lib [concat [kit_cell_libs SS] [kit_macro_libs]] {
  read_liberty $lib
}
if {$level eq "engine"} {
  read_liberty $::env(BUILD)/lane/views/fde_lane_ss.lib
}
read_db $::env(ODB)
read_sdc constraints/$level/$mode.sdc

# CONSTRAINED ENDPOINTS
if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_input_delay -loops -generated_clocks]} {
  fail "$mode: check_setup reports unconstrained or unclocked timing"
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    fail "macro $name has orientation [$inst getOrient]"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a [$iterm getSigType] net"
    }
  }
}
# The engine is fed from bumps on M9, so its nets have no block pins.
set terminals [expr {$level eq "engine" ? "-dont_require_terminals" : ""}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning {*}$terminals} message]} {
    fail "$net grid: $message"
  }
}

if {$failures} {
  puts "GATE: $level $mode failed $failures checks"
  exit 1
}
puts "GATE: $level $mode passed"
