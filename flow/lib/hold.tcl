# Clock wiring held through detailed routing

# Hold every clock net's wiring through detailed routing
# The router rips up and reroutes any regular net near a new route, clock
# trunks included, whatever their wire type or dont_touch. A special net's
# wire is a fixed obstacle to it, but the router dropped those wires when it
# wrote its result, so a detached copy of each wire is kept and put back
# afterwards. The router also stops on a special net that keeps global
# routing guides, or on a special pin that keeps the access point of an
# earlier run, so both are dropped. Clock nets without a wire (a driver
# alone, or abutting pins) are held too, so that none gets one.
proc hold_clock_nets {} {
  set block [ord::get_db_block]
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set wire [$net getWire]
    set copy NULL
    if {$wire ne "NULL"} {
      set temporary [odb::dbNet_create $block hold_copy_[llength $held]]
      set copy [odb::dbWire_create $temporary]
      $copy append $wire
      $copy detach
      odb::dbNet_destroy $temporary
    }
    $net setSpecial
    $net clearGuides
    foreach iterm [$net getITerms] {
      $iterm setSpecial
      $iterm clearPrefAccessPoints
    }
    lappend held [list $net $copy]
  }
  puts "flow: [llength $held] clock nets held for detailed routing"
  return $held
}

# Give each held net its own wire back, as a regular net
proc release_clock_nets {held} {
  foreach entry $held {
    lassign $entry net copy
    if {[llength [$net getSWires]]} { flow_fail "clock net [$net getName] has special wires after routing" }
    $net clearSpecial
    foreach iterm [$net getITerms] { $iterm clearSpecial }
    if {$copy ne "NULL"} {
      $copy attach $net
    } elseif {[$net getWire] ne "NULL"} {
      flow_fail "clock net [$net getName] got a wire in detailed routing"
    }
  }
}
