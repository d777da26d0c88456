# SPEF READING
# The divider comes from the file. The extractor writes '|' where flat names hold a slash.
proc read_level_spef {file args} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $file] 1]
  read_spef {*}$args $file
  sta::set_path_divider /
}

# LOADED NETS WITHOUT PARASITICS
# Pins that stand for a missing annotation: each unannotated driver whose net has a load,
# and each load that a partly annotated net misses. Tie cells and the tree's dummy loads
# drive nothing, so they are left out. The report is kept in listing.
proc unannotated_pins {listing} {
  report_parasitic_annotation -report_unannotated > $listing
  set handle [open $listing]
  set text [read $handle]
  close $handle
  set found {}
  set section ""
  foreach line [split $text "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
      set section [expr {$partial eq "" ? "whole" : "partial"}]
      continue
    }
    if {$section eq "whole" && [regexp {^ (\S+)$} $line -> name]} {
      # A driver that can't be found by its name can't be shown unloaded, so it counts.
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        lappend found [string map {\\ ""} $name]
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net in {"" NULL}} continue
      set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
      if {$loads} {
        lappend found [string map {\\ ""} $name]
      }
    } elseif {$section eq "partial" && [regexp {^  (\S+)$} $line -> name]} {
      lappend found [string map {\\ ""} $name]
    }
  }
  return $found
}
