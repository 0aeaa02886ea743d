# Top-level trial of the block's abstract: the block as a macro in a top die, every signal pin
# joined to a top pin on the nearest die edge, routed by the global and detailed router

proc fail_now {message} {
  puts "TOP TRIAL FAIL: $message"
  exit 1
}

set trial_dir $::env(TRIAL_DIR)
set signals_expected $::env(TRIAL_SIGNALS)
set_thread_count $::env(TRIAL_THREADS)

read_lef $::env(TRIAL_TECH_LEF)
read_lef $::env(TRIAL_CELL_LEF)
read_lef $::env(TRIAL_BLOCK_LEF)

set db [ord::get_db]
set master [$db findMaster valance_irt]
if {$master eq "NULL"} {
  fail_now "no macro valance_irt in $::env(TRIAL_BLOCK_LEF)"
}
set dbu [[$db getTech] getDbUnitsPerMicron]

# Signal pins of the block
# Each pin gets a top pin on the nearest die edge, on the pin's own layer and straight across the
# margin from it, so that every top net is one straight wire and a failure points at the block.
# TRIAL_SHIFT moves the top pins along their edge, which makes every wire jog.
set block_width [$master getWidth]
set block_height [$master getHeight]
set pins {}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} { continue }
  set name [$term getName]
  set box [$term getBBox]
  set layer ""
  foreach pin [$term getMPins] {
    foreach shape [$pin getGeometry] {
      if {[$shape getTechLayer] ne "NULL"} { set layer [[$shape getTechLayer] getName] }
    }
  }
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set distances [list south $y0 north [expr {$block_height - $y1}] east [expr {$block_width - $x1}] west $x0]
  set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  if {$layer eq ""} {
    fail_now "pin $name has no shape on a routing layer"
  }
  lappend pins [list $name $edge $layer $x0 $y0 $x1 $y1 [$term getIoType]]
}
if {[llength $pins] != $signals_expected} {
  fail_now "[llength $pins] signal pins in the abstract, $signals_expected expected"
}

# Top netlist
# Bus bits are written as buses, as the block's netlist has them.
set buses [dict create]
foreach pin $pins {
  lassign $pin name edge layer x0 y0 x1 y1 direction
  if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
  } else {
    dict set buses $name {}
  }
  dict set directions [regsub {\[[0-9]+\]$} $name ""] [string tolower $direction]
}
set verilog_file $trial_dir/valance_irt_top.v
set handle [open $verilog_file w]
puts $handle "// written by scripts/top_trial.tcl from [file tail $::env(TRIAL_BLOCK_LEF)]"
puts $handle "module valance_irt_top ([join [lsort [dict keys $buses]] {, }]);"
dict for {base bits} $buses {
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  set kind [dict get {input input output output inout inout} [dict get $directions $base]]
  puts $handle "  $kind $range$base;"
}
puts $handle "  valance_irt u_block ("
puts $handle [join [lmap base [lsort [dict keys $buses]] { string cat "    .$base\($base\)" }] ",\n"]
puts $handle "  );"
puts $handle "endmodule"
close $handle

read_verilog $verilog_file
link_design valance_irt_top

# Floorplan
# The margin is a whole number of Metal2 and Metal3 pitches (0.48 and 0.42 um), so the block's
# pins stay on the top's tracks.
set margin [expr {round($::env(TRIAL_MARGIN) * $dbu)}]
set die_width [expr {$block_width + 2 * $margin}]
set die_height [expr {$block_height + 2 * $margin}]
set die_um [lmap value [list 0 0 $die_width $die_height] { expr {$value / double($dbu)} }]
initialize_floorplan -die_area $die_um -core_area $die_um -site CoreSite
source flow/tracks.tcl

set margin_um [expr {$margin / double($dbu)}]
place_inst -name u_block -origin [list $margin_um $margin_um] -orientation R0 -status FIRM

# Top pins opposite the block's
set shift [expr {$::env(TRIAL_SHIFT) + 0.0}]
foreach pin $pins {
  lassign $pin name edge layer x0 y0 x1 y1
  set width [expr {($x1 - $x0) / double($dbu)}]
  set height [expr {($y1 - $y0) / double($dbu)}]
  set centre_x [expr {($x0 + $x1) / 2.0 / $dbu + $margin_um}]
  set centre_y [expr {($y0 + $y1) / 2.0 / $dbu + $margin_um}]
  switch $edge {
    south { set centre_y [expr {$height / 2}]; set centre_x [expr {$centre_x + $shift}] }
    north { set centre_y [expr {$die_height / double($dbu) - $height / 2}]; set centre_x [expr {$centre_x + $shift}] }
    east  { set centre_x [expr {$die_width / double($dbu) - $width / 2}]; set centre_y [expr {$centre_y + $shift}] }
    west  { set centre_x [expr {$width / 2}]; set centre_y [expr {$centre_y + $shift}] }
  }
  place_pin -pin_name $name -layer $layer -location [list $centre_x $centre_y] -pin_size [list $width $height] \
    -placed_status
}

# Routing
# Both routers' output is kept in variables, and an error in either fails the trial.
set start [clock seconds]
set_routing_layers -signal Metal2-Metal5
if {[catch {tee -variable global_log [list global_route -verbose -congestion_report_file $trial_dir/congestion.rpt]} message]} {
  fail_now "global route stopped: $message"
}
file delete $trial_dir/drc.rpt
if {[catch {tee -variable detailed_log [list detailed_route -output_drc $trial_dir/drc.rpt -verbose 1]} message]} {
  if {$message eq "DRT-0073"} {
    fail_now "pin access failure, a block pin without an access point stopped the detailed route (DRT-0073)"
  }
  fail_now "detailed route stopped: $message"
}
set route_seconds [expr {[clock seconds] - $start}]
write_def $trial_dir/valance_irt_top.def

# Connectivity per net
# Shapes of one net are joined where they touch on one layer or share a via, and the net is
# routed when both of its pins end up in one group.
proc find {parent node} {
  upvar $parent up
  while {$up($node) ne $node} {
    set up($node) $up($up($node))
    set node $up($node)
  }
  return $node
}

proc touches {a b} {
  lassign $a layer_a ax0 ay0 ax1 ay1
  lassign $b layer_b bx0 by0 bx1 by1
  expr {$layer_a eq $layer_b && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

set block [ord::get_db_block]
set nets 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  incr nets
  set nodes {}
  set joined {}
  set terminals {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set boxes {}
      foreach box [$bpin getBoxes] {
        lappend boxes [llength $nodes]
        lappend nodes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      lappend joined $boxes
      lappend terminals [lindex $boxes 0]
    }
  }
  foreach iterm [$net getITerms] {
    set boxes {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer box
      lappend boxes [llength $nodes]
      lappend nodes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lappend joined $boxes
    lappend terminals [lindex $boxes 0]
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![$shape isVia]} {
          lappend nodes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set dx [expr {[$shape xMin] - [[$via getBBox] xMin]}]
        set dy [expr {[$shape yMin] - [[$via getBBox] yMin]}]
        set boxes {}
        foreach box [$via getBoxes] {
          lappend boxes [llength $nodes]
          lappend nodes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
            [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
        }
        lappend joined $boxes
      }
    }
  }
  array unset parent
  for {set index 0} {$index < [llength $nodes]} {incr index} { set parent($index) $index }
  foreach boxes $joined {
    foreach other [lrange $boxes 1 end] {
      set parent([find parent $other]) [find parent [lindex $boxes 0]]
    }
  }
  for {set first 0} {$first < [llength $nodes]} {incr first} {
    for {set second [expr {$first + 1}]} {$second < [llength $nodes]} {incr second} {
      if {[touches [lindex $nodes $first] [lindex $nodes $second]]} {
        set parent([find parent $first]) [find parent $second]
      }
    }
  }
  set roots [lsort -unique [lmap terminal $terminals { find parent $terminal }]]
  if {[llength $terminals] < 2 || "" in $terminals || [llength $roots] != 1} {
    lappend unrouted [$net getName]
  }
}
set routed [expr {$nets - [llength $unrouted]}]

# Pin access
# Every message of the pin access step or the router that names an access point counts, and so
# does every pin that the pin access step left without one.
set access_messages [regexp -all -line -nocase -inline {^\[(?:WARNING|ERROR) DRT-[0-9]+\].*access.*$} $detailed_log]
set access_failures [llength $access_messages]
foreach counter {macroNoAp stdCellPinNoAp} {
  if {![regexp -line "^#$counter +=? *(\[0-9\]+)" $detailed_log -> count]} {
    fail_now "no #$counter line in the pin access step's output"
  }
  incr access_failures $count
}
set planar_points 0
set via_points 0
regexp -line {^#macroValidPlanarAp += *([0-9]+)} $detailed_log -> planar_points
regexp -line {^#macroValidViaAp += *([0-9]+)} $detailed_log -> via_points

# Violations after the last iteration
set counts [regexp -all -line -inline {Number of violations = ([0-9]+)} $detailed_log]
if {![llength $counts]} {
  fail_now "no violation count in the detailed router's output"
}
set violations [lindex $counts end]
if {[catch {open $trial_dir/drc.rpt} handle]} {
  fail_now "no DRC report from the detailed router"
}
set kinds [dict create]
set reported 0
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*violation type: (.+)$} $line -> kind]} {
    dict incr kinds [string trim $kind]
    incr reported
  }
}
close $handle

puts "block: [file tail $::env(TRIAL_BLOCK_LEF)], [llength $pins] signal pins, top die\
  [format %.2f [expr {$die_width / double($dbu)}]] x [format %.2f [expr {$die_height / double($dbu)}]] um, shift $shift um"
puts "nets: $nets signal nets, $routed routed"
foreach name [lrange $unrouted 0 19] { puts "unrouted: $name" }
puts "access: $access_failures failures, $planar_points planar and $via_points via access points on the block"
foreach message [lrange $access_messages 0 19] { puts "access message: $message" }
puts "drc: $violations violations, $reported in the report[expr {$reported ? ": [dict get $kinds]" : ""}]"
puts "time: $route_seconds s routing"

set reasons {}
if {$routed != $nets || $nets != $signals_expected} { lappend reasons "$routed of $nets nets routed" }
if {$access_failures} { lappend reasons "$access_failures pin access failures" }
if {$violations || $reported} { lappend reasons "$violations DRC violations" }
if {[llength $reasons]} {
  fail_now [join $reasons ", "]
}
puts "TOP TRIAL PASS"
