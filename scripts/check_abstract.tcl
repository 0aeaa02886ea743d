# Pins of the block's abstract: the signals on Metal1 to Metal5, the supplies on TopMetal1, every
# shape, the size and the obstructions as the committed pin order and the die give them

proc fail_now {message} {
  puts $message
  puts "ABSTRACT FAIL"
  exit 1
}

read_lef $::env(VIEWS_TECH_LEF)
read_lef $::env(VIEWS_LEF)

set master [[ord::get_db] findMaster valance_irt]
if {$master eq "NULL"} {
  fail_now "no macro valance_irt"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Layers per pin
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

# Pin order
# Centres may sit on half a database unit, so rectangles are built from doubled coordinates.
set pin_order $::env(VIEWS_PIN_ORDER)
if {[catch {open $pin_order} handle]} {
  fail_now "pin order: cannot read $pin_order"
}
set rows 0
set die {}
set columns {}
set expected [dict create]
set along_edge [dict create]
while {[gets $handle line] >= 0} {
  if {[regexp {^# die ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+)$} $line -> x0 y0 x1 y1]} {
    set die [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
    continue
  }
  if {[string match "#*" $line] || $line eq ""} { continue }
  set fields [split $line ,]
  if {![llength $columns]} {
    set columns $fields
    continue
  }
  if {[llength $fields] != [llength $columns]} {
    fail_now "pin order: unreadable line: $line"
  }
  foreach column $columns value $fields { set row($column) $value }
  if {[catch {
    set twice_x [expr {round(2 * $row(x_um) * $dbu)}]
    set twice_y [expr {round(2 * $row(y_um) * $dbu)}]
    set along [expr {round($row(width_um) * $dbu)}]
    set across [expr {round($row(length_um) * $dbu)}]
  }]} {
    fail_now "pin order: unreadable line: $line"
  }
  if {$row(edge) in {east west}} {
    lassign [list $across $along] size_x size_y
    set position $twice_y
  } else {
    lassign [list $along $across] size_x size_y
    set position $twice_x
  }
  set rect [list $row(layer) [expr {($twice_x - $size_x) / 2}] [expr {($twice_y - $size_y) / 2}] \
    [expr {($twice_x + $size_x) / 2}] [expr {($twice_y + $size_y) / 2}]]
  dict lappend expected $row(name) $rect
  dict set use $row(name) $row(use)
  dict set direction $row(name) $row(direction)
  dict lappend along_edge $row(edge) [list $position $row(order) $row(name)]
  incr rows
}
close $handle
if {[llength $die] != 4 || !$rows} {
  fail_now "pin order: no die line or no pin in $pin_order"
}
set supply_shapes [llength [concat {*}[lmap name {VDD VSS} {
  if {[dict exists $expected $name]} { dict get $expected $name }
}]]]
puts "pin order: $rows shapes of [dict size $expected] pins, $supply_shapes supply shapes on TopMetal1"

# Order along each edge
dict for {edge entries} $along_edge {
  set index 0
  foreach entry [lsort -integer -index 0 $entries] {
    lassign $entry position order name
    if {$order != [incr index]} {
      puts "order $edge: $name is number $order, at place $index by its centre"
      set failed 1
      break
    }
  }
}

# Size against the die
lassign $die die_x0 die_y0 die_x1 die_y1
set width [$master getWidth]
set height [$master getHeight]
puts [format "size: %.3f x %.3f um, die %.3f x %.3f um" [expr {$width / double($dbu)}] \
  [expr {$height / double($dbu)}] [expr {($die_x1 - $die_x0) / double($dbu)}] [expr {($die_y1 - $die_y0) / double($dbu)}]]
if {$die_x0 != 0 || $die_y0 != 0 || $width != $die_x1 || $height != $die_y1} {
  puts "size: the abstract is not the die"
  set failed 1
}

# Shapes, direction and use per pin
set directions {INPUT in OUTPUT out INOUT inout}
set mismatches 0
foreach term [$master getMTerms] {
  set name [$term getName]
  set shapes {}
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} { continue }
      lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![dict exists $expected $name]} {
    set problem "not in the pin order"
  } elseif {[lsort $shapes] ne [lsort [dict get $expected $name]]} {
    set missing [lmap shape [dict get $expected $name] { if {$shape in $shapes} continue; set shape }]
    set extra [lmap shape $shapes { if {$shape in [dict get $expected $name]} continue; set shape }]
    set problem "abstract has [expr {[llength $extra] ? [lrange $extra 0 1] : "none"}],\
      pin order [expr {[llength $missing] ? [lrange $missing 0 1] : "none"}]"
  } elseif {[dict get $directions [$term getIoType]] ne [dict get $direction $name]} {
    set problem "direction [$term getIoType] against [dict get $direction $name]"
  } elseif {([$term getSigType] in {POWER GROUND}) != ([dict get $use $name] in {power ground})} {
    set problem "use [$term getSigType] against [dict get $use $name]"
  } else {
    dict unset expected $name
    continue
  }
  dict unset expected $name
  if {[incr mismatches] <= 20} { puts "mismatch $name: $problem" }
}
foreach name [dict keys $expected] {
  if {[incr mismatches] <= 20} { puts "mismatch $name: not in the abstract" }
}
if {$mismatches} {
  puts "mismatch: $mismatches pins"
  set failed 1
}

# Obstructions
# Every routing layer up to TopMetal1 is blocked whole, and TopMetal2 is left to the top.
set blocked {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$layer eq "NULL" || $rect ne [list 0 0 $die_x1 $die_y1]} {
    puts "obstructions: [expr {$layer eq "NULL" ? "via" : [$layer getName]}] $rect is not the die"
    set failed 1
    continue
  }
  lappend blocked [$layer getName]
}
set blocked [lsort -unique $blocked]
puts "obstructions: $blocked over the die"
if {$blocked ne [lsort {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}]} { set failed 1 }

puts "ABSTRACT [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
