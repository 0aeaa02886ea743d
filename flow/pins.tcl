# Pins at the places of the committed pin order

# The pin order was fixed at release 1.0 from the pin regions of the specification's floorplan, and
# the top has placed the abstract and routed to it since. So every signal pin goes back to its
# committed place and layer, and the pin placer has none left to move.
set pin_order [file normalize [file join [file dirname [info script]] .. doc pin_order.csv]]
set handle [open $pin_order]
set placed 0
while {[gets $handle line] >= 0} {
  if {[string match {#*} $line] || [string match {name,*} $line]} {
    continue
  }
  lassign [split $line ,] name interface direction use clock edge order layer x y width length
  if {$use eq "power" || $use eq "ground"} {
    continue
  }
  set size [expr {$edge in {east west} ? [list $length $width] : [list $width $length]}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
  incr placed
}
close $handle

set ports [llength [lsearch -all -inline -not [lmap bterm [[ord::get_db_block] getBTerms] {
  expr {[$bterm getSigType] in {POWER GROUND} ? "" : [$bterm getName]}
}] {}]]
if {$placed != $ports} {
  utl::error FLW 912 "Pin order: $placed pins placed from $pin_order, the block has $ports signal ports"
}
utl::info FLW 913 "Pin order: $placed pins placed from $pin_order"
