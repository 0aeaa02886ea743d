# Pins of the block's abstract: the signals on Metal1 to Metal5, the supplies on TopMetal1

read_lef $::env(VIEWS_TECH_LEF)
read_lef $::env(VIEWS_LEF)

set master [[ord::get_db] findMaster valance_irt]
if {$master eq "NULL"} {
  puts "ABSTRACT FAIL: no macro valance_irt"
  exit 1
}

set signals 0
set supplies {}
set failed 0
foreach term [$master getMTerms] {
  set type [$term getSigType]
  set layers {}
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} { lappend layers [$layer getName] }
    }
  }
  set layers [lsort -unique $layers]
  if {$type in {POWER GROUND}} {
    lappend supplies [$term getName]
    set allowed {TopMetal1}
  } else {
    incr signals
    set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
  }
  if {![llength $layers] || [llength [lmap layer $layers { if {$layer in $allowed} continue; set layer }]]} {
    puts "layers [$term getName] $type: $layers"
    set failed 1
  }
  dict lappend found $type {*}$layers
}
puts "pins: $signals signals, supplies [lsort $supplies]"
dict for {type layers} $found { puts "layers $type: [lsort -unique $layers]" }

if {$signals != $::env(VIEWS_SIGNALS) || [lsort $supplies] ne {VDD VSS}} { set failed 1 }
puts "ABSTRACT [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
