# Pins in the sequence of the committed pin order

# The pin order was fixed at release 1.0 from the pin regions of the specification's floorplan, and
# the top has placed the abstract and routed to it since. So every signal pin keeps its edge, layer
# and neighbours from the committed list, and the pin placer has none left to move. On a die of
# another size each edge's row of pins moves with the middle of its edge, by whole pin pitches,
# so the pins keep their spacing and tracks.
set pin_order [file normalize [file join [file dirname [info script]] .. doc pin_order.csv]]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
set die_height [expr {([$die yMax] - [$die yMin]) / double($dbu)}]

set handle [open $pin_order]
set lines [split [read $handle] \n]
close $handle
set listed_die [lsearch -inline -glob $lines {# die *}]
if {[llength $listed_die] != 6} {
  utl::error FLW 914 "Pin order: no die line in $pin_order"
}
lassign [lrange $listed_die 2 end] listed_x0 listed_y0 listed_x1 listed_y1

proc pitch_shift {change pitch} {
  return [expr {round($change / 2.0 / $pitch) * $pitch}]
}
set shift_x [pitch_shift [expr {$die_width - ($listed_x1 - $listed_x0)}] 0.96]
set shift_y [pitch_shift [expr {$die_height - ($listed_y1 - $listed_y0)}] 0.84]

set placed 0
foreach line $lines {
  if {$line eq "" || [string match {#*} $line] || [string match {name,*} $line]} {
    continue
  }
  lassign [split $line ,] name interface direction use clock edge order layer x y width length
  if {$use eq "power" || $use eq "ground"} {
    continue
  }
  switch $edge {
    south {
      set location [list [expr {$x + $shift_x}] [expr {$length / 2.0}]]
    }
    north {
      set location [list [expr {$x + $shift_x}] [expr {$die_height - $length / 2.0}]]
    }
    east {
      set location [list [expr {$die_width - $length / 2.0}] [expr {$y + $shift_y}]]
    }
    default {
      utl::error FLW 915 "Pin order: $name is on edge $edge"
    }
  }
  set size [expr {$edge eq "east" ? [list $length $width] : [list $width $length]}]
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size
  incr placed
}

set ports [llength [lsearch -all -inline -not [lmap bterm [$block getBTerms] {
  expr {[$bterm getSigType] in {POWER GROUND} ? "" : [$bterm getName]}
}] {}]]
if {$placed != $ports} {
  utl::error FLW 912 "Pin order: $placed pins placed from $pin_order, the block has $ports signal ports"
}
utl::info FLW 913 "Pin order: $placed pins placed from $pin_order, moved [format %.2f $shift_x] um along the south and north edges and [format %.2f $shift_y] um along the east edge"
