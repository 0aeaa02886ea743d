# Clock and reset that a flop built from each spare group would take, on the routed block at the typical corner

set domains {core_clk rx_clk0 rx_clk1 tx_clk0 tx_clk1 reg_clk}
set fanout_limit 8
set far_um 300.0

# Sign-off bounds every register clock pin to 150 ps at the typical corner, and 10 ps of it is
# kept for what its own extraction adds, as for the clock gate copies.
set slew_limit 0.140

# The layout sizes the scan_en buffers to keep every pin they drive under 0.75 ns, 0.25 ns inside
# the constraints' 1.0 ns limit, and an added scan enable pin is held to the same figure.
set scan_slew_limit 0.75

# A new clock leaf is in step with the flops below its branch while its edge stays within this of theirs
set arrival_margin 0.050

set spare_kinds {inv_a inv_b buf flop tielo_a nand2_a nand2_b nand3 tielo_b tiehi_a nor2_a nor2_b mux2 tiehi_b
  a21oi o21ai xor2}
set tie_nets {lo_a lo_b hi_a hi_b}
set spare_masters {buf sg13g2_buf_2 inv_b sg13g2_inv_2}

proc fail {message} {
  puts "SPARE REACH FAIL: $message"
  exit 1
}

# Inputs
foreach name {REACH_DEF REACH_SPEF REACH_LEFS REACH_LIBS REACH_DIR REACH_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
foreach file [concat $::env(REACH_LEFS) $::env(REACH_LIBS) $::env(REACH_DEF) $::env(REACH_SPEF)] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "missing $file"
  }
}
file mkdir $::env(REACH_DIR)

foreach lef $::env(REACH_LEFS) {
  read_lef $lef
}
foreach lib $::env(REACH_LIBS) {
  read_liberty $lib
}

# The kit's technology LEF has no rule for the TopVia1 vias of the power grid, so the DEF reader
# reports an error in the special nets. It is told to go on, and what it read is held to the
# counts that the DEF declares.
read_def -continue_on_errors $::env(REACH_DEF)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no block read from $::env(REACH_DEF)"
}
set declared [dict create]
set handle [open $::env(REACH_DEF)]
while {[gets $handle line] >= 0} {
  if {[regexp {^(COMPONENTS|PINS|NETS) ([0-9]+) ;} $line -> section count]} {
    dict set declared $section $count
    if {$section eq "NETS"} {
      break
    }
  }
}
close $handle
set signal_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    incr signal_nets
  }
}
set read_counts [dict create COMPONENTS [llength [$block getInsts]] PINS [llength [$block getBTerms]] NETS $signal_nets]
foreach section {COMPONENTS PINS NETS} {
  if {![dict exists $declared $section] || [dict get $declared $section] != [dict get $read_counts $section]} {
    fail "$section: [dict get $read_counts $section] read, [expr {[dict exists $declared $section] ? [dict get $declared $section] : "none"}] declared in $::env(REACH_DEF)"
  }
}
puts "block: [dict get $read_counts COMPONENTS] components, [dict get $read_counts PINS] pins, $signal_nets nets"

read_spef $::env(REACH_SPEF)
set dbu [$block getDbUnitsPerMicron]

# Clocks, propagated through the built trees, with the pins driven as the constraints drive them
foreach domain $domains {
  set port [get_ports -quiet $domain]
  if {[llength $port] == 0} {
    fail "no port $domain"
  }
  create_clock -name $domain -period 40.0 $port
}
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports [concat $domains scan_en]]
set scene [sta::cmd_scene]

# Spare groups
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_(?:[0-9]{2}_[0-9]{2}|[0-9]{2}_w[0-9]))_([a-z0-9_]+)$} [$inst getName] -> prefix kind]
      && $kind in $spare_kinds} {
    dict lappend groups $prefix $inst
  }
}
if {[dict size $groups] == 0} {
  fail "no spare group in $::env(REACH_DEF)"
}

# A spare is free while every input is on a tie net of its own group, driven by that group's tie
# cell, and no output has a load.
proc free_spare {prefix kind} {
  set inst [[ord::get_db_block] findInst "${prefix}_$kind"]
  if {$inst eq "NULL"} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || [lsearch -exact [lmap tie $::tie_nets {string cat ${prefix}_$tie}] [$net getName]] < 0} {
        return 0
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match "${prefix}_tie*" [[$driver getInst] getName]]} {
        return 0
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          return 0
        }
      }
    }
  }
  return 1
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Manhattan distance in um between two points
proc point_distance {from to} {
  return [expr {double(abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])) / $::dbu}]
}

set centres [dict create]
set used_flops {}
set driver_wires [dict create]
foreach prefix [lsort -dictionary [dict keys $groups]] {
  set boxes [lmap inst [dict get $groups $prefix] {$inst getBBox}]
  set low_x [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set high_x [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set low_y [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set high_y [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  dict set centres $prefix [list [expr {($low_x + $high_x) / 2}] [expr {($low_y + $high_y) / 2}]]
  if {![free_spare $prefix flop]} {
    lappend used_flops $prefix
  }
  set flop [$block findInst ${prefix}_flop]
  if {$flop eq "NULL"} {
    continue
  }
  set flop_point [box_centre [$flop getBBox]]
  foreach kind [dict keys $spare_masters] {
    set inst [$block findInst ${prefix}_$kind]
    if {$inst ne "NULL"} {
      dict set driver_wires $prefix $kind [point_distance [box_centre [$inst getBBox]] $flop_point]
    }
  }
}
puts "groups: [dict size $centres], [llength $used_flops] without a free flop"

# A macro's pin stands at the pin, any other pin at its cell's centre
proc pin_point {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
    set box [$iterm getBBox]
  } else {
    set box [[$iterm getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc points_box {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Manhattan distance in um from a point to a box, zero inside it
proc box_distance {point box} {
  lassign $point x y
  lassign $box low_x low_y high_x high_y
  set dx [expr {max(0, $low_x - $x, $x - $high_x)}]
  set dy [expr {max(0, $low_y - $y, $y - $high_y)}]
  return [expr {double($dx + $dy) / $::dbu}]
}

proc input_pins {net} {
  return [get_pins -quiet -of_objects $net -filter "direction == input"]
}

# Driver tables
# The timer does not show its tables, so the delay and output transition of a buffer or inverter
# are read from the Liberty text, with the input slew in ns on index_1 and the load in pF on index_2.
set liberty_texts {}
foreach lib $::env(REACH_LIBS) {
  set handle [open $lib]
  lappend liberty_texts [read $handle]
  close $handle
}
set tables [dict create]

proc numbers {text} {
  return [regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $text]
}

proc driver_tables {cell_name kinds} {
  if {[dict exists $::tables "$cell_name $kinds"]} {
    return [dict get $::tables "$cell_name $kinds"]
  }
  foreach text $::liberty_texts {
    set start [string first "cell ($cell_name)" $text]
    if {$start < 0} {
      set start [string first "cell (\"$cell_name\")" $text]
    }
    if {$start < 0} {
      continue
    }
    set end [string first "\n  cell (" $text [expr {$start + 1}]]
    set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    set found {}
    foreach kind $kinds {
      if {![regexp "$kind \\(\[^)\]*\\) .\\s*index_1 \\(\"(\[^\"\]*)\"\\);\\s*index_2 \\(\"(\[^\"\]*)\"\\);\\s*values \\((\[^;\]*)\\);" \
          $body -> slews loads values]} {
        fail "no $kind table of $cell_name in the Liberty"
      }
      set slews [numbers $slews]
      set loads [numbers $loads]
      set values [numbers $values]
      if {[llength $values] != [llength $slews] * [llength $loads] || [llength $slews] < 2 || [llength $loads] < 2} {
        fail "unreadable $kind table of $cell_name in the Liberty"
      }
      lappend found [list $slews $loads $values]
    }
    dict set ::tables "$cell_name $kinds" $found
    return $found
  }
  fail "no cell $cell_name in the Liberty"
}

# Bilinear in the table, extrapolated past its edges
proc segment {axis value} {
  set index 0
  while {$index < [llength $axis] - 2 && $value > [lindex $axis [expr {$index + 1}]]} {
    incr index
  }
  return $index
}

proc table_value {table slew load} {
  lassign $table slews loads values
  set i [segment $slews $slew]
  set j [segment $loads $load]
  set columns [llength $loads]
  set s0 [lindex $slews $i]
  set s1 [lindex $slews [expr {$i + 1}]]
  set c0 [lindex $loads $j]
  set c1 [lindex $loads [expr {$j + 1}]]
  set ts [expr {($slew - $s0) / ($s1 - $s0)}]
  set tc [expr {($load - $c0) / ($c1 - $c0)}]
  set v00 [lindex $values [expr {$i * $columns + $j}]]
  set v01 [lindex $values [expr {$i * $columns + $j + 1}]]
  set v10 [lindex $values [expr {($i + 1) * $columns + $j}]]
  set v11 [lindex $values [expr {($i + 1) * $columns + $j + 1}]]
  return [expr {(1 - $ts) * (1 - $tc) * $v00 + (1 - $ts) * $tc * $v01 + $ts * (1 - $tc) * $v10 + $ts * $tc * $v11}]
}

proc rising_delay {master slew load} {
  return [table_value [lindex [driver_tables $master cell_rise] 0] $slew $load]
}

# The clock edge at a pin in ns, whichever way the pin turns on it
proc edge_arrival {pin} {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return [expr {min($rise, $fall)}]
}

# Clock leaves
# A leaf is a net from a buffer or inverter to register clock pins. The core_clk nets of the clock
# gate copies are left out, since an ECO flop must not take a gated clock.
set leaves [dict create]
set leaf_names {}
foreach domain $domains {
  set seen [dict create]
  set records {}
  foreach clock_pin [all_registers -clock [get_clocks $domain] -clock_pins] {
    set net [get_nets -quiet -of_objects $clock_pin]
    if {[llength $net] != 1 || [dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set driver_cell [get_cells -of_objects $driver]
    set lib_cell [get_lib_cells -quiet -of_objects $driver_cell]
    if {$lib_cell eq "" || !([$lib_cell is_buffer] || [$lib_cell is_inverter])} {
      continue
    }
    set loads [input_pins $net]
    set worst 0.0
    set points [list [pin_point $driver]]
    foreach load $loads {
      set worst [expr {max($worst, [get_property $load slew_max])}]
      lappend points [pin_point $load]
    }
    set arrivals [lmap load $loads {edge_arrival $load}]
    set wire_cap [$net wire_capacitance $scene max]
    if {$wire_cap <= 0.0} {
      fail "no parasitics on the leaf [get_full_name $net] in $::env(REACH_SPEF)"
    }
    set driver_input [get_pins -of_objects $driver_cell -filter "direction == input"]
    lappend records [dict create net [get_full_name $net] driver [get_full_name $driver_cell] \
      master [$lib_cell name] sinks [llength $loads] worst $worst box [points_box $points] \
      load [expr {1e12 * [$net capacitance $scene max]}] wire_cap $wire_cap \
      input_slew [get_property $driver_input slew_max] \
      early [tcl::mathfunc::min {*}$arrivals] late [tcl::mathfunc::max {*}$arrivals]]
    lappend leaf_names [get_full_name $net]
  }
  if {[llength $records] == 0} {
    fail "no clock leaf in $domain"
  }
  dict set leaves $domain $records
}

# Clock branches
# Each tree is walked from its port through buffers and inverters. Every net keeps its parent, its
# depth in cells and whether it is inverted against the port. A branch is a net of the tree, driven
# inside the block, that feeds buffers or inverters of the tree. The port's own net is no branch,
# since its driver is outside the block.
set branches [dict create]
foreach domain $domains {
  set port_net [[$block findBTerm $domain] getNet]
  if {$port_net eq "NULL"} {
    fail "no net on the port $domain"
  }
  set tree [dict create]
  set pending [list [list [get_nets [$port_net getName]] "" 0 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net parent inverted depth
    set pending [lrange $pending 1 end]
    set name [get_full_name $net]
    if {[dict exists $tree $name]} {
      continue
    }
    set feeds 0
    foreach load [input_pins $net] {
      set cell [get_cells -of_objects $load]
      set lib_cell [get_lib_cells -quiet -of_objects $cell]
      if {$lib_cell eq "" || !([$lib_cell is_buffer] || [$lib_cell is_inverter])} {
        continue
      }
      set feeds 1
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set next [get_nets -quiet -of_objects $output]
        if {[llength $next] == 1} {
          lappend pending [list $next $name [expr {$inverted ^ [$lib_cell is_inverter]}] [expr {$depth + 1}]]
        }
      }
    }
    dict set tree $name [dict create net $net parent $parent inverted $inverted depth $depth feeds $feeds]
  }

  # What lies below each net: the flops' clock edge, the leaf drivers and their sense
  set below [dict create]
  set reached 0
  foreach record [dict get $leaves $domain] {
    set name [dict get $record net]
    if {![dict exists $tree $name]} {
      continue
    }
    incr reached
    set inverted [dict get $tree $name inverted]
    set depth [dict get $tree $name depth]
    set ancestor [dict get $tree $name parent]
    while {$ancestor ne ""} {
      set stages [expr {$depth - [dict get $tree $ancestor depth]}]
      if {![dict exists $below $ancestor]} {
        dict set below $ancestor [dict create early [dict get $record early] late [dict get $record late] \
          masters {} senses {} stages {} delays {}]
      }
      set entry [dict get $below $ancestor]
      dict set entry early [expr {min([dict get $entry early], [dict get $record early])}]
      dict set entry late [expr {max([dict get $entry late], [dict get $record late])}]
      dict set entry masters [lsort -unique [concat [dict get $entry masters] [dict get $record master]]]
      dict set entry senses [lsort -unique [concat [dict get $entry senses] $inverted]]
      dict set entry stages [lsort -integer -unique [concat [dict get $entry stages] $stages]]
      if {$stages == 1} {
        dict lappend entry delays [rising_delay [dict get $record master] [dict get $record input_slew] [dict get $record load]]
      }
      dict set below $ancestor $entry
      set ancestor [dict get $tree $ancestor parent]
    }
  }
  if {$reached == 0} {
    fail "the tree from the port $domain reaches none of its leaves"
  }

  set records {}
  dict for {name node} $tree {
    set net [dict get $node net]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![dict get $node feeds] || [llength $driver] != 1 || ![dict exists $below $name]} {
      continue
    }
    set driver_cell [get_cells -of_objects $driver]
    set loads [input_pins $net]
    set worst 0.0
    set points [list [pin_point $driver]]
    foreach load $loads {
      set worst [expr {max($worst, [get_property $load slew_max])}]
      lappend points [pin_point $load]
    }
    set wire_cap [$net wire_capacitance $scene max]
    if {$wire_cap <= 0.0} {
      fail "no parasitics on the branch $name in $::env(REACH_SPEF)"
    }
    set driver_input [get_pins -of_objects $driver_cell -filter "direction == input"]
    lappend records [dict merge [dict get $below $name] [dict create net $name driver [get_full_name $driver_cell] \
      master [get_property $driver_cell ref_name] loads [llength $loads] worst $worst box [points_box $points] \
      load [expr {1e12 * [$net capacitance $scene max]}] input_slew [get_property $driver_input slew_max] \
      inverted [dict get $node inverted] arrival [tcl::mathfunc::max {*}[lmap load $loads {edge_arrival $load}]]]]
  }
  dict set branches $domain $records
}

# Wire per um
# Both come from the extraction over the routed length of every leaf. The timer gives the
# capacitance, and the resistance is the sum of each leaf's resistors in the SPEF, vias included.
set lengths_file [file join $::env(REACH_DIR) leaf_lengths.txt]
file delete $lengths_file
report_wire_length -net $leaf_names -detailed_route -file $lengths_file
set routed [dict create]
set handle [open $lengths_file]
foreach line [split [read $handle] \n] {
  if {[llength $line] == 4 && [lindex $line 0] eq "drt:" && [string is double -strict [lindex $line 2]]} {
    dict set routed [lindex $line 1] [lindex $line 2]
  }
}
close $handle

set wanted_names [dict create]
foreach name $leaf_names {
  dict set wanted_names $name 1
}
set indices [dict create]
set resistances [dict create]
set in_map 1
set current ""
set in_res 0
set handle [open $::env(REACH_SPEF)]
while {[gets $handle line] >= 0} {
  switch -glob -- $line {
    {[0-9]*} {
      if {$in_res} {
        dict set resistances $current [expr {[dict get $resistances $current] + [lindex [split $line " "] 3]}]
      }
    }
    {\*D_NET *} {
      set in_map 0
      set index [lindex [split $line " "] 1]
      set current [expr {[dict exists $indices $index] ? [dict get $indices $index] : ""}]
      if {$current ne ""} {
        dict set resistances $current 0.0
      }
    }
    {\*RES} {
      set in_res [expr {$current ne ""}]
    }
    {\*END} {
      set in_res 0
      set current ""
    }
    {\*[0-9]*} {
      if {$in_map} {
        lassign [split $line " "] index name
        if {[dict exists $wanted_names $name]} {
          dict set indices $index $name
        }
      }
    }
  }
}
close $handle

set total_cap 0.0
set total_res 0.0
set total_length 0.0
foreach name $leaf_names {
  if {![dict exists $routed $name]} {
    fail "no routed length for the leaf $name"
  }
  if {![dict exists $resistances $name]} {
    fail "no parasitics for the leaf $name in $::env(REACH_SPEF)"
  }
  set total_res [expr {$total_res + [dict get $resistances $name]}]
  set total_length [expr {$total_length + [dict get $routed $name]}]
}
dict for {domain records} $leaves {
  foreach record $records {
    set total_cap [expr {$total_cap + [dict get $record wire_cap]}]
  }
}
if {$total_length <= 0.0 || $total_res <= 0.0} {
  fail "the clock leaves have no routed length or resistance"
}
set wire_cap_um [expr {1e12 * $total_cap / $total_length}]
set wire_res_um [expr {$total_res / $total_length}]
puts [format "wire: %.4f fF/um and %.3f ohm/um over %.0f um of %d leaves" [expr {1000 * $wire_cap_um}] $wire_res_um \
  $total_length [llength $leaf_names]]

# Added flop
# Every load of a net gains what its driver's output transition gains from the added pin and wire.
# The new pin also sees the wire's own RC, taken as a ramp at 20% to 80%, the library's slew points.
set flop_clock_pin [get_lib_pins -quiet */sg13g2_sdfrbp_1/CLK]
if {[llength $flop_clock_pin] == 0} {
  fail "no sg13g2_sdfrbp_1 in the Liberty"
}
set flop_clock_cap [get_property $flop_clock_pin capacitance]

proc wire_delay {distance pin_cap} {
  return [expr {1e-3 * $::wire_res_um * $distance * ($::wire_cap_um * $distance / 2.0 + $pin_cap)}]
}

proc slew_after {record distance pin_cap} {
  set added [expr {$pin_cap + $::wire_cap_um * $distance}]
  set load [dict get $record load]
  set input_slew [dict get $record input_slew]
  set gain 0.0
  foreach table [driver_tables [dict get $record master] {rise_transition fall_transition}] {
    set gain [expr {max($gain, [table_value $table $input_slew [expr {$load + $added}]] - [table_value $table $input_slew $load])}]
  }
  set at_loads [expr {[dict get $record worst] + $gain}]
  return [list $at_loads [expr {sqrt($at_loads ** 2 + (log(4.0) * [wire_delay $distance $pin_cap]) ** 2)}]]
}

# New leaf driver
# The spare cell sees the branch's slew at the end of its wire and drives the flop's clock pin over
# the wire between the two cells. The flop's clock edge is the branch's edge from the timer, plus
# both wires and the cell's rising delay.
set spare_input_caps [dict create]
foreach kind {buf inv_b} {
  set pin [get_lib_pins -quiet */[dict get $spare_masters $kind]/A]
  if {[llength $pin] == 0} {
    fail "no [dict get $spare_masters $kind] in the Liberty"
  }
  dict set spare_input_caps $kind [get_property $pin capacitance]
}

# How far a new leaf's edge falls outside the spread of the flops below its branch, early negative
proc skew {record estimate} {
  set arrival [dict get $estimate arrival]
  set early [dict get $record early]
  set late [dict get $record late]
  return [expr {$arrival < $early ? $arrival - $early : ($arrival > $late ? $arrival - $late : 0.0)}]
}

proc new_leaf {record distance kind wire} {
  set master [dict get $::spare_masters $kind]
  set pin_cap [dict get $::spare_input_caps $kind]
  lassign [slew_after $record $distance $pin_cap] at_loads at_input
  set load [expr {$::flop_clock_cap + $::wire_cap_um * $wire}]
  set flop_slew 0.0
  foreach table [driver_tables $master {rise_transition fall_transition}] {
    set flop_slew [expr {max($flop_slew, [table_value $table $at_input $load])}]
  }
  set delay [rising_delay $master $at_input $load]
  set arrival [expr {[dict get $record arrival] + [wire_delay $distance $pin_cap] + $delay + [wire_delay $wire $::flop_clock_cap]}]
  return [dict create flop_slew $flop_slew branch_slew $at_loads gain [expr {$at_loads - [dict get $record worst]}] \
    delay $delay arrival $arrival]
}

# Reset nets
# A domain's reset nets are those behind its synchronizer's release flops, through buffers and one
# test bypass multiplexer, that drive reset pins of the domain's flops. The synchronizer's own
# flops take the raw reset, which is left out.
set resets [dict create]
set reset_trees [dict create]
set synchronizers [dict create]
set release_counts [dict create]
foreach domain $domains {
  set members [dict create]
  set releases {}
  foreach cell [all_registers -clock [get_clocks $domain] -cells] {
    dict set members [get_full_name $cell] 1
    if {[string match {*.release_q*} [get_full_name $cell]]} {
      lappend releases $cell
    }
  }
  if {[llength $releases] == 0} {
    fail "no release flop of a reset synchronizer in $domain"
  }
  dict set synchronizers $domain [lsort -unique [lmap cell $releases {lindex [split [get_full_name $cell] .] 0}]]
  dict set release_counts $domain [llength $releases]

  set pending {}
  foreach cell $releases {
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set net [get_nets -quiet -of_objects $output]
      if {[llength $net] == 1} {
        lappend pending [list $net 1 ""]
      }
    }
  }
  set visited [dict create]
  set records {}
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net first parent
    set pending [lrange $pending 1 end]
    set name [get_full_name $net]
    if {[dict exists $visited $name]} {
      continue
    }
    dict set visited $name $parent
    set loads [input_pins $net]
    set flops {}
    foreach load $loads {
      set cell [get_cells -of_objects $load]
      if {[get_property $load lib_pin_name] eq "RESET_B" && [dict exists $members [get_full_name $cell]]} {
        lappend flops $load
        continue
      }
      set lib_cell [get_lib_cells -quiet -of_objects $cell]
      if {$lib_cell eq "" || !([$lib_cell is_buffer] || ($first && [string match {*mux*} [$lib_cell name]]))} {
        continue
      }
      set mux_ahead [expr {$first && [$lib_cell is_buffer]}]
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set next [get_nets -quiet -of_objects $output]
        if {[llength $next] == 1} {
          lappend pending [list $next $mux_ahead $name]
        }
      }
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set points [lmap load $loads {pin_point $load}]
    if {[llength $driver] == 1} {
      lappend points [pin_point $driver]
    }
    set master [expr {[llength $driver] == 1 ? [get_property [get_cells -of_objects $driver] ref_name] : "port"}]
    lappend records [dict create net $name loads [llength $loads] box [points_box $points] master $master \
      flops [llength $flops] behind [expr {!$first && [llength $driver] == 1}]]
  }

  # A new reset leaf goes on a net that carries the reset on to flops of the domain
  set carrying [dict create]
  foreach record $records {
    set name [dict get $record net]
    while {[dict get $record flops] > 0 && $name ne "" && ![dict exists $carrying $name]} {
      dict set carrying $name 1
      set name [dict get $visited $name]
    }
  }
  set leaf_records {}
  set tree_records {}
  foreach record $records {
    if {[dict get $record flops] > 0} {
      lappend leaf_records $record
    }
    if {[dict get $record behind] && [dict exists $carrying [dict get $record net]]} {
      lappend tree_records $record
    }
  }
  if {[llength $leaf_records] == 0} {
    fail "no reset net behind the synchronizer of $domain"
  }
  dict set resets $domain $leaf_records
  dict set reset_trees $domain $tree_records
}

proc under_limit {records key} {
  return [llength [lsearch -all -inline -regexp [lmap record $records {dict get $record $key}] {^[0-7]$}]]
}

# Scan enable tree
# Every net fed from the scan_en pin through the delay cell and the tree's buffers. Nets ahead of
# the delay cell are left out, because a scan enable pin there would lose its hold margin.
set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL" || [$scan_port getNet] eq "NULL"} {
  fail "no net on the port scan_en"
}
set scan_port_net [get_nets [[$scan_port getNet] getName]]
set scan_nets {}
set scan_db_nets [dict create]
set scan_pins 0
set visited [dict create]
set pending [list $scan_port_net]
for {set index 0} {$index < [llength $pending]} {incr index} {
  set net [lindex $pending $index]
  set name [get_full_name $net]
  if {[dict exists $visited $name]} {
    continue
  }
  dict set visited $name 1
  set loads [input_pins $net]
  set ahead 0
  foreach load $loads {
    if {[get_property $load lib_pin_name] eq "SCE"} {
      incr scan_pins
      continue
    }
    set cell [get_cells -of_objects $load]
    set lib_cell [get_lib_cells -quiet -of_objects $cell]
    if {$lib_cell eq "" || ![$lib_cell is_buffer]} {
      continue
    }
    if {[string match sg13g2_dlygate* [$lib_cell name]]} {
      set ahead 1
    }
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set next [get_nets -quiet -of_objects $output]
      if {[llength $next] == 1} {
        lappend pending $next
      }
    }
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$index == 0 || $ahead || [llength $driver] != 1} {
    continue
  }
  set driver_cell [get_cells -of_objects $driver]
  set worst 0.0
  set points [list [pin_point $driver]]
  foreach load $loads {
    set worst [expr {max($worst, [get_property $load slew_max])}]
    lappend points [pin_point $load]
  }
  if {[$net wire_capacitance $scene max] <= 0.0} {
    fail "no parasitics on the scan enable net $name in $::env(REACH_SPEF)"
  }
  set master [get_property $driver_cell ref_name]
  set driver_input [get_pins -of_objects $driver_cell -filter "direction == input"]
  lappend scan_nets [dict create net $name master $master loads [llength $loads] worst $worst \
    points $points load [expr {1e12 * [$net capacitance $scene max]}] \
    input_slew [get_property $driver_input slew_max]]
  dict set scan_db_nets [[sta::sta_to_db_net $net] getName] [llength $loads]
}
if {$scan_pins == 0 || [llength $scan_nets] == 0} {
  fail "the scan_en tree reaches no scan enable pin"
}
set scan_room [under_limit $scan_nets loads]

# Chain flops
# A core_clk flop with its scan enable on the tree is on a chain. Free spare flops take SCE from a
# tie and drop out here.
set chain_flops {}
foreach cell [all_registers -clock [get_clocks core_clk] -cells] {
  set inst [sta::sta_to_db_inst $cell]
  set scan_enable [$inst findITerm SCE]
  if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"
      || ![dict exists $scan_db_nets [[$scan_enable getNet] getName]]} {
    continue
  }
  lappend chain_flops [list [get_full_name $cell] {*}[box_centre [$inst getBBox]] \
    [dict get $scan_db_nets [[$scan_enable getNet] getName]]]
}
if {[llength $chain_flops] == 0} {
  fail "no core_clk flop on the scan_en tree"
}
puts "scan enable tree: [llength $scan_nets] nets behind the delay cell ($scan_room under $fanout_limit loads),\
  $scan_pins scan enable pins, [llength $chain_flops] core_clk flops on chains"

foreach domain $domains {
  set clock_room [under_limit [dict get $leaves $domain] sinks]
  set branch_room [under_limit [dict get $branches $domain] loads]
  set reset_room [under_limit [dict get $resets $domain] loads]
  dict set counts $domain [list [llength [dict get $leaves $domain]] $clock_room [llength [dict get $branches $domain]] \
    $branch_room [llength [dict get $resets $domain]] $reset_room]
  puts "domain $domain: [llength [dict get $leaves $domain]] clock leaves ($clock_room under $fanout_limit sinks),\
    [llength [dict get $branches $domain]] branches ($branch_room under $fanout_limit loads),\
    [llength [dict get $resets $domain]] reset nets ($reset_room under $fanout_limit loads)"
}

# Each group and domain
# Nets are tried from the nearest out. A clock takes a leaf with room, else a new leaf on a branch,
# in step with the flops below it where one is within reach. A reset takes a net with room, else a
# new leaf on its tree behind the bypass. core_clk's reset keeps the nearest net with room at any
# distance, since its trees cover the whole core.
proc by_distance {centre records} {
  set ranked [lmap record $records {list [box_distance $centre [dict get $record box]] $record}]
  return [lsort -real -index 0 $ranked]
}

set rows {}
foreach prefix [dict keys $centres] {
  set centre [dict get $centres $prefix]
  foreach domain $domains {
    set clock [list none]
    foreach item [by_distance $centre [dict get $leaves $domain]] {
      lassign $item distance record
      if {$distance > $far_um} {
        break
      }
      if {[dict get $record sinks] >= $fanout_limit} {
        continue
      }
      set after [lindex [slew_after $record $distance $flop_clock_cap] 1]
      if {$after < $slew_limit} {
        set clock [list leaf $record $distance $after]
        break
      }
    }
    if {[lindex $clock 0] eq "none"} {
      set nearest ""
      foreach item [by_distance $centre [dict get $branches $domain]] {
        lassign $item distance record
        if {$distance > $far_um} {
          break
        }
        if {[dict get $record loads] >= $fanout_limit || [llength [dict get $record senses]] != 1} {
          continue
        }
        set kind [expr {[dict get $record senses] == [dict get $record inverted] ? "buf" : "inv_b"}]
        if {![dict exists $driver_wires $prefix $kind] || ![free_spare $prefix $kind]} {
          continue
        }
        set estimate [new_leaf $record $distance $kind [dict get $driver_wires $prefix $kind]]
        if {[dict get $estimate flop_slew] >= $slew_limit || [dict get $estimate branch_slew] >= $slew_limit} {
          continue
        }
        set candidate [list branch $record $distance $estimate $kind]
        if {$nearest eq ""} {
          set nearest $candidate
        }
        if {abs([skew $record $estimate]) <= $arrival_margin} {
          set clock $candidate
          break
        }
      }
      if {[lindex $clock 0] eq "none" && $nearest ne ""} {
        set clock $nearest
      }
    }

    set ranked [by_distance $centre [dict get $resets $domain]]
    set reset [list none]
    if {$domain eq "core_clk"} {
      set reset [list full [lindex $ranked 0 1] [lindex $ranked 0 0]]
    }
    foreach item $ranked {
      lassign $item distance record
      if {$distance > $far_um && $domain ne "core_clk"} {
        break
      }
      if {[dict get $record loads] < $fanout_limit} {
        set reset [list net $record $distance]
        break
      }
    }
    if {[lindex $reset 0] eq "none"} {
      set kinds [expr {[lindex $clock 0] eq "branch" && [lindex $clock 4] eq "buf" ? {inv_a inv_b} : {buf}}]
      foreach item [by_distance $centre [dict get $reset_trees $domain]] {
        lassign $item distance record
        if {$distance > $far_um} {
          break
        }
        if {[dict get $record loads] < $fanout_limit && [lsearch -exact [lmap kind $kinds {free_spare $prefix $kind}] 0] < 0} {
          set reset [list tree $record $distance $kinds]
          break
        }
      }
    }
    lappend rows [dict create group $prefix domain $domain clock $clock reset $reset]
  }
}

# Scan enable and chain of each group
# The scan enable is the nearest net of the tree with room whose slew at the new pin stays in
# bounds, at any distance, and rows past the reach say so. Its distance runs to the nearest pin of
# the net rather than to its box, because the upper nets of the tree span much of the core. The
# chain flop is the nearest core_clk flop on a chain.
proc pin_distance {point points} {
  lassign $point x y
  set nearest ""
  foreach pin $points {
    set distance [expr {abs([lindex $pin 0] - $x) + abs([lindex $pin 1] - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  return [expr {double($nearest) / $::dbu}]
}

set scan_enable_cap [get_property [get_lib_pins */sg13g2_sdfrbp_1/SCE] capacitance]
set scan_candidates {}
foreach record $scan_nets {
  if {[dict get $record loads] < $fanout_limit} {
    lappend scan_candidates $record
  }
}
set scan_rows [dict create]
foreach prefix [dict keys $centres] {
  set centre [dict get $centres $prefix]
  set scan [list none]
  set ranked [lmap record $scan_candidates {list [pin_distance $centre [dict get $record points]] $record}]
  foreach item [lsort -real -index 0 $ranked] {
    lassign $item distance record
    lassign [slew_after $record $distance $scan_enable_cap] at_loads at_pin
    if {$at_pin < $scan_slew_limit} {
      set scan [list [expr {$distance <= $far_um ? "near" : "far"}] $record $distance $at_pin]
      break
    }
  }
  lassign $centre x y
  set nearest ""
  foreach flop $chain_flops {
    set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 1]} {
      set nearest [list [lindex $flop 0] $distance [lindex $flop 3]]
    }
  }
  lassign $nearest flop distance flop_loads
  dict set scan_rows $prefix [dict create scan $scan chain $flop chain_distance [expr {double($distance) / $dbu}] \
    chain_loads $flop_loads]
}

# Nearest group with reach, for the rows without it
proc nearest_group {prefix candidates} {
  set best ""
  foreach candidate $candidates {
    set distance [point_distance [dict get $::centres $prefix] [dict get $::centres $candidate]]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $candidate $distance]
    }
  }
  return $best
}

set reach [dict create]
foreach row $rows {
  foreach side {clock reset} {
    if {[lindex [dict get $row $side] 0] ne "none"} {
      dict lappend reach "[dict get $row domain] $side" [dict get $row group]
    }
  }
}

# Document
proc literal {name} {
  return "``$name``"
}

proc csv_cell {text} {
  return "\"[string map {\" \"\"} $text]\""
}

proc ps {value} {
  return [format "%.1f" [expr {1000 * $value}]]
}

proc um {value} {
  return [format "%.1f" $value]
}

proc span {values format} {
  set low [format $format [tcl::mathfunc::min {*}$values]]
  set high [format $format [tcl::mathfunc::max {*}$values]]
  return [expr {$low eq $high ? $low : "$low to $high"}]
}

proc elsewhere {row side} {
  set key "[dict get $row domain] $side"
  if {![dict exists $::reach $key]} {
    return "none, in no group"
  }
  lassign [nearest_group [dict get $row group] [dict get $::reach $key]] group distance
  return "none, nearest [literal $group] at [format %.0f $distance] um"
}

set table {}
set notes 0
set summary [dict create]
set new_leaves [dict create]
foreach domain $domains {
  dict set summary $domain [dict create leaf 0 branch 0 clock_none 0 clock_far 0.0 net 0 full 0 tree 0 reset_none 0 reset_far 0.0]
}
foreach row $rows {
  set group [dict get $row group]
  set domain [dict get $row domain]
  set entry [dict get $summary $domain]

  lassign [dict get $row clock] status record distance estimate kind
  switch $status {
    leaf {
      set cells [list "[literal [dict get $record net]], [dict get $record sinks] sinks" [um $distance] \
        "[ps [dict get $record worst]] / [ps $estimate]"]
    }
    branch {
      set text "new leaf, [literal $kind] on [literal [dict get $record net]]"
      set offset [skew $record $estimate]
      if {abs($offset) > $arrival_margin} {
        append text [format ", %.0f ps %s" [expr {1000 * abs($offset)}] [expr {$offset < 0 ? "early" : "late"}]]
        incr notes
      }
      set cells [list $text [um $distance] \
        "[ps [dict get $estimate flop_slew]] / +[ps [dict get $estimate gain]]"]
      set key "$domain [dict get $record net]"
      if {![dict exists $new_leaves $key]} {
        dict set new_leaves $key [dict create record $record kind $kind members {} delays {} arrivals {} offsets {}]
      }
      dict update new_leaves $key taken {
        dict lappend taken members $group
        dict lappend taken delays [dict get $estimate delay]
        dict lappend taken arrivals [dict get $estimate arrival]
        dict lappend taken offsets $offset
      }
    }
    none {
      set cells [list [elsewhere $row clock] "" ""]
    }
  }
  dict incr entry [expr {$status eq "none" ? "clock_none" : $status}]
  if {$status ne "none"} {
    dict set entry clock_far [expr {max([dict get $entry clock_far], $distance)}]
  }

  lassign [dict get $row reset] status record distance kinds
  switch $status {
    net {
      lappend cells "[literal [dict get $record net]], [dict get $record loads] loads"
    }
    full {
      lappend cells "[literal [dict get $record net]], [dict get $record loads] loads, none with room"
    }
    tree {
      lappend cells "new leaf, [join [lmap kind $kinds {literal $kind}] { and }] on [literal [dict get $record net]]"
    }
    none {
      lappend cells [elsewhere $row reset]
    }
  }
  if {$status eq "none"} {
    lappend cells ""
    dict incr entry reset_none
  } else {
    dict incr entry $status
    dict set entry reset_far [expr {max([dict get $entry reset_far], $distance)}]
    lappend cells [expr {$distance > $far_um ? "**[um $distance]**" : [um $distance]}]
  }
  dict set summary $domain $entry
  lappend table "   [join [lmap cell [concat [list [literal $group] $domain] $cells] {csv_cell $cell}] ,]"
}

# Summary
set group_count [dict size $centres]
set summary_table {}
foreach domain $domains {
  set entry [dict get $summary $domain]
  set clock_count [expr {[dict get $entry leaf] + [dict get $entry branch]}]
  set reset_count [expr {[dict get $entry net] + [dict get $entry full] + [dict get $entry tree]}]
  set clock_text [format "%d by a leaf, %d by a new leaf, %d none" [dict get $entry leaf] [dict get $entry branch] \
    [dict get $entry clock_none]]
  set reset_text [format "%d by a net, %d by a new leaf, %d none" [expr {[dict get $entry net] + [dict get $entry full]}] \
    [dict get $entry tree] [dict get $entry reset_none]]
  if {$clock_count > 0} {
    append clock_text [format ", farthest %.1f um" [dict get $entry clock_far]]
  }
  if {$reset_count > 0} {
    append reset_text [format ", farthest %.1f um" [dict get $entry reset_far]]
  }
  if {[dict get $entry full] > 0} {
    append reset_text ", [dict get $entry full] on full nets"
  }
  puts "summary $domain: clock $clock_text. Reset $reset_text."
  lappend summary_table "   * - $domain" "     - [dict get $entry leaf]" "     - [dict get $entry branch]" \
    "     - [dict get $entry clock_none]" "     - [expr {$clock_count > 0 ? [um [dict get $entry clock_far]] : "-"}]" \
    "     - [expr {[dict get $entry net] + [dict get $entry full]}]" "     - [dict get $entry tree]" \
    "     - [dict get $entry reset_none]" "     - [expr {$reset_count > 0 ? [um [dict get $entry reset_far]] : "-"}]"
}

set counts_table {}
foreach domain $domains {
  lassign [dict get $counts $domain] leaf_count leaf_room branch_count branch_room reset_count reset_room
  set leaf_masters [lsort -unique [lmap record [dict get $leaves $domain] {dict get $record master}]]
  set reset_masters [lsort -unique [lmap record [dict get $resets $domain] {dict get $record master}]]
  lappend counts_table "   * - $domain" "     - $leaf_count ([join $leaf_masters {, }])" "     - $leaf_room" \
    "     - $branch_count" "     - $branch_room" \
    "     - $reset_count ([join $reset_masters {, }])" "     - $reset_room" \
    "     - [join [lmap name [dict get $synchronizers $domain] {literal $name}] {, }]"
}

# New leaves, one line per branch taken
set leaves_table {}
foreach key [lsort -dictionary [dict keys $new_leaves]] {
  lassign $key domain net
  set taken [dict get $new_leaves $key]
  set record [dict get $taken record]
  set stages [dict get $record stages]
  set below "[join [dict get $record masters] {, }], [join $stages { or }] [expr {$stages eq "1" ? "stage" : "stages"}]"
  if {[llength [dict get $record delays]] > 0} {
    append below ", [span [lmap value [dict get $record delays] {expr {1000 * $value}}] %.1f] ps"
  }
  set early [dict get $record early]
  set late [dict get $record late]
  set offsets [dict get $taken offsets]
  set arrives [span [lmap value [dict get $taken arrivals] {expr {1000 * $value}}] %.0f]
  set worst 0.0
  foreach offset $offsets {
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  if {abs($worst) > $arrival_margin} {
    append arrives [format ", %.0f ps %s" [expr {1000 * abs($worst)}] [expr {$worst < 0 ? "early" : "late"}]]
  }
  lappend leaves_table "   * - $domain" "     - [literal $net]" \
    "     - [dict get $record master], [dict get $record loads]" \
    "     - [literal [dict get $taken kind]], [span [lmap value [dict get $taken delays] {expr {1000 * $value}}] %.1f] ps" \
    "     - $below" \
    "     - [span [list [expr {1000 * $early}] [expr {1000 * $late}]] %.0f]" \
    "     - $arrives" \
    "     - [llength [dict get $taken members]]"
}
puts "new leaves: [dict size $new_leaves] branches, $notes groups clocked more than [format %.0f [expr {1000 * $arrival_margin}]] ps outside the flops below"

# Scan enables and chain flops, one line per group
set far_text [format %.0f $far_um]
set scan_table {}
set scan_near 0
set scan_farthest ""
set scan_away {}
set chain_farthest ""
set chain_full 0
foreach prefix [dict keys $scan_rows] {
  set entry [dict get $scan_rows $prefix]
  lassign [dict get $entry scan] status record distance slew
  switch $status {
    near {
      incr scan_near
      if {$scan_farthest eq "" || $distance > [lindex $scan_farthest 1]} {
        set scan_farthest [list $prefix $distance]
      }
      set cells [list "[literal [dict get $record net]], [dict get $record loads] loads" [um $distance] \
        "[ps [dict get $record worst]] / [ps $slew]"]
    }
    far {
      lappend scan_away "[literal $prefix] ([literal [dict get $record net]], [format %.0f $distance] um)"
      set cells [list "none within $far_text um, nearest [literal [dict get $record net]], [dict get $record loads] loads" \
        "**[um $distance]**" "[ps [dict get $record worst]] / [ps $slew]"]
    }
    none {
      lappend scan_away "[literal $prefix] (none with room)"
      set cells [list "none with room" "" ""]
    }
  }
  set chain_distance [dict get $entry chain_distance]
  if {$chain_farthest eq "" || $chain_distance > [lindex $chain_farthest 1]} {
    set chain_farthest [list $prefix $chain_distance]
  }
  if {[dict get $entry chain_loads] >= $fanout_limit} {
    incr chain_full
  }
  lappend cells [literal [dict get $entry chain]] [um $chain_distance]
  lappend scan_table "   [join [lmap cell [concat [list [literal $prefix]] $cells] {csv_cell $cell}] ,]"
}
set scan_text "$scan_near of the [dict size $scan_rows] groups have a scan enable net with room within $far_text um"
if {$scan_farthest ne ""} {
  append scan_text ", the farthest [um [lindex $scan_farthest 1]] um away ([literal [lindex $scan_farthest 0]])"
}
append scan_text .
if {[llength $scan_away] > 0} {
  append scan_text " The rest have their nearest farther out: [join $scan_away {, }]."
}
set chain_text "The nearest chain flop is at most [um [lindex $chain_farthest 1]] um from a group\
  ([literal [lindex $chain_farthest 0]]), and for $chain_full groups its own scan enable net already has\
  $fanout_limit loads."
puts "summary scan enable: [string map {`` {}} $scan_text] [string map {`` {}} $chain_text]"

set used_names [join [lmap name $used_flops {literal $name}] { and }]
if {[llength $used_flops] == 0} {
  set used_text "The flop of every group is free."
} elseif {[llength $used_flops] == 1} {
  set used_text "The flop of $used_names is no longer free, so an ECO there takes another flop."
} else {
  set used_text "The flops of $used_names are no longer free, so an ECO there takes another group's flop."
}
set limit_ps [format %.0f [expr {1000 * $slew_limit}]]
set margin_text [format %.0f [expr {1000 * $arrival_margin}]]

set document [list \
  ".. Generated by scripts/spare_reach.tcl (make spare-reach) from the routed block. Edit the script, not this file." \
  "" \
  "Spare cell reach" \
  "================" \
  "" \
  "A fix that needs a flip-flop takes the sg13g2_sdfrbp_1 of a spare group, and that flop joins a clock" \
  "leaf and a reset net of its domain, a net of the scan enable tree and a scan chain. This page gives," \
  "for each of the $group_count groups and each of the six clock domains, the clock and reset that the flop" \
  "would take, and for each group its scan enable and the flop whose chain it would join. All of it is" \
  "read on the routed block with its nominal parasitics at the typical corner. $used_text" \
  "" \
  "Clock" \
  "-----" \
  "" \
  "A leaf is a net from a clock buffer or inverter to register clock pins. The core_clk nets of the" \
  "clock gate copies are left out, because an ECO flop takes an ungated clock. A branch is a net of the" \
  "domain's tree, driven inside the block, that feeds buffers or inverters of the tree. Distances are" \
  "Manhattan, from the centre of the group to the box around the net's driver and loads, and a net is" \
  "within reach up to $far_text um. The first rule that applies is taken:" \
  "" \
  "#. Leaf. The nearest leaf within reach that has fewer than $fanout_limit sinks, and whose worst clock-pin slew" \
  "   stays under $limit_ps ps with the flop added." \
  "#. New leaf. A branch within reach with fewer than $fanout_limit loads, where a cell of the group becomes" \
  "   the leaf driver of the flop alone. The cell is the buffer (sg13g2_buf_2) where the branch has the" \
  "   sense of the leaves below it, and ``inv_b`` (sg13g2_inv_2) where it is inverted, so that the flop" \
  "   is clocked on the same edge as its neighbours. The slew at the flop and at the branch's own loads" \
  "   must stay under $limit_ps ps. The nearest branch where the flop's clock edge falls within $margin_text ps of" \
  "   the edges at the flops below it is taken, or else the nearest branch, and the row then says how" \
  "   early or late the flop is clocked." \
  "#. None. The group is out of reach, and the row names the nearest group that has reach by either" \
  "   rule, with the distance between the two groups. An ECO flop of a domain belongs in a group near" \
  "   that domain's logic." \
  "" \
  "Sign-off allows 150 ps at every register clock pin at the typical corner, and 10 ps is kept in hand." \
  "The flop's clock pin ([format %.2f [expr {1000 * $flop_clock_cap}]] fF), or the input of a new leaf driver, comes with a wire as long" \
  "as the distance, at [format %.3f [expr {1000 * $wire_cap_um}]] fF/um and [format %.3f $wire_res_um] ohm/um, the extraction's figures over the routed" \
  "leaves. Every load of the net gains what the driver's output transition in the Liberty gains from" \
  "the added load, and the new pin also sees the RC of its wire. A new leaf driver takes that slew" \
  "and drives the flop over the wire between the two cells in the group. Its delay comes from the" \
  "Liberty, and the flop's clock edge is the branch's edge from the timer plus that delay and both" \
  "wires. It is compared with the earliest and latest edges at the flops below the branch." \
  "" \
  "Reset" \
  "-----" \
  "" \
  "A domain's reset nets carry its synchronized reset from the release flip-flops of its reset" \
  "synchronizer, through the test bypass multiplexer and buffers, to reset pins of its flip-flops." \
  "The first rule that applies is taken:" \
  "" \
  "#. Net. The nearest reset net within reach with fewer than $fanout_limit loads." \
  "#. New leaf. The group's buffer, driving the flop alone, on the nearest net within reach that has" \
  "   fewer than $fanout_limit loads and carries the reset on to the domain's flip-flops. Nets ahead of the bypass" \
  "   multiplexer are left out, because in test mode the flop's reset must still come through it, and so" \
  "   are nets that carry the reset only to other logic, such as a synchronizer in another domain. Where" \
  "   the clock has taken the buffer, ``inv_a`` and ``inv_b`` in series take its place." \
  "#. None, with the nearest group that has reach." \
  "" \
  "For core_clk the reset is the nearest net with fewer than $fanout_limit loads at any distance, because its" \
  "[dict get $release_counts core_clk] trees cover the whole core. A distance over $far_text um is set in bold there." \
  "" \
  "Scan" \
  "----" \
  "" \
  "A flop that joins a chain takes SCD from the Q of a flop on the chain and hands its own Q to the SCD" \
  "that this flop drove before. Its SCE goes on a net of the scan enable tree, which runs from the" \
  "``scan_en`` pin through one delay cell and the tree's buffers. Nets ahead of the delay cell are left" \
  "out, because a scan enable pin there would lose the hold margin that the cell gives. The tree has" \
  "[llength $scan_nets] nets behind the delay cell, $scan_room of them with fewer than $fanout_limit loads, and drives $scan_pins scan enable pins." \
  "" \
  "The scan enable is the nearest net of the tree with fewer than $fanout_limit loads where the slew at the new" \
  "pin stays under [format %.0f [expr {1000 * $scan_slew_limit}]] ps. The layout sizes the tree's buffers to keep every pin they drive under" \
  "[format %.0f [expr {1000 * $scan_slew_limit}]] ps, 250 ps inside the 1.0 ns limit of the constraints, and the new pin is held to" \
  "the same figure. The distance runs from the centre of the group to the nearest pin of the net," \
  "because the upper nets of the tree span much of the core. The SCE pin ([format %.2f [expr {1000 * $scan_enable_cap}]] fF) comes with a wire" \
  "as long as the distance, and the slew is estimated as for a clock leaf. Where no net with room is" \
  "within $far_text um, the row says so and names the nearest, with its distance in bold. As for the clock" \
  "and reset, each group is taken on its own, so a net that several rows name has room for only as" \
  "many flops as it lacks loads." \
  "" \
  "The chain flop is the nearest core_clk flop whose scan enable is on the tree. Every flop on a chain" \
  "has its scan enable there, while a free spare has it on a tie. Each chain stays within one clock" \
  "domain, so the column serves a flop that joins core_clk." \
  "" \
  "Results" \
  "-------" \
  "" \
  ".. list-table:: Groups with reach per domain" \
  "   :header-rows: 1" \
  "" \
  "   * - Domain" \
  "     - Clock leaf" \
  "     - New clock leaf" \
  "     - No clock" \
  "     - Farthest um" \
  "     - Reset net" \
  "     - New reset leaf" \
  "     - No reset" \
  "     - Farthest um" \
  {*}$summary_table \
  "" \
  ".. list-table:: Nets per domain" \
  "   :header-rows: 1" \
  "" \
  "   * - Domain" \
  "     - Clock leaves" \
  "     - Under $fanout_limit sinks" \
  "     - Branches" \
  "     - Under $fanout_limit loads" \
  "     - Reset nets" \
  "     - Under $fanout_limit loads" \
  "     - Synchronizer" \
  {*}$counts_table \
  "" \
  "Each branch that takes a new leaf is listed below with its driver and loads, the spare cell and its" \
  "delay, the leaf drivers below the branch with the stages from the branch to the flops and the" \
  "delay of a driver right below it, and the clock edge at those flops and at the new flop." \
  "" \
  ".. list-table:: Branches with a new leaf" \
  "   :header-rows: 1" \
  "" \
  "   * - Domain" \
  "     - Branch" \
  "     - Driver, loads" \
  "     - Spare, delay" \
  "     - Leaf drivers below" \
  "     - Flops below ps" \
  "     - New flop ps" \
  "     - Groups" \
  {*}$leaves_table \
  "" \
  "The slew column gives, for a leaf, its worst clock-pin slew now and with the flop, and for a new" \
  "leaf, the slew at the flop and what the branch's loads gain." \
  "" \
  ".. csv-table:: Clock and reset of a flop in each group" \
  "   :header: \"Group\", \"Domain\", \"Clock\", \"um\", \"Slew ps\", \"Reset\", \"um\"" \
  "   :widths: 11, 8, 34, 6, 10, 25, 6" \
  "" \
  {*}$table \
  "" \
  $scan_text \
  $chain_text \
  "The slew column gives the worst slew at the net's loads now and at the new SCE pin." \
  "" \
  ".. csv-table:: Scan enable and chain flop of each group" \
  "   :header: \"Group\", \"Scan enable\", \"um\", \"Slew ps\", \"Chain flop\", \"um\"" \
  "   :widths: 11, 40, 6, 10, 27, 6" \
  "" \
  {*}$scan_table]

set handle [open $::env(REACH_OUT) w]
puts $handle [join $document \n]
close $handle
puts "SPARE REACH PASS: $group_count groups, [llength $rows] rows and [dict size $scan_rows] scan enables written to $::env(REACH_OUT)"
