# core_clk trunk, H-tree, tap trees and clock gate copies, before the tree builder

# The builder's own tree from the south pin reached 4.9 ns of insertion with 3.2 ns of skew, over
# the 2.7 ns cap. So a root buffer at the pin drives a trunk straight north to the core centre,
# and an H-tree of six levels spreads it to 64 taps. Below each tap the sinks are built here too,
# at the same depth everywhere: a tap buffer drives branch buffers, and each branch drives up to
# eight cluster buffers and clock gate copies, which drive the flops. A copy thus takes the place of
# a cluster buffer, and its flops arrive with the plain ones.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]
set ::tree_master [[ord::get_db] findMaster sg13g2_buf_16]
set clock_port [$block findBTerm core_clk]
set root_net [$clock_port getNet]

source [file join [file dirname [info script]] buffer_tree.tcl]

# Trunk and H-tree nets run at double width and spacing.
create_ndr -name clock_trunk -width *2 -spacing *2
set ::clock_tree_nets {}

proc htree_buffer {name x y input_net} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $::tree_master $name]
  $buffer setLocation [expr {round($x - [$::tree_master getWidth] / 2)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block "${name}_net"]
  $output_net setSigType CLOCK
  [$buffer findITerm X] connect $output_net
  lappend ::clock_tree_nets "${name}_net"
  return $output_net
}

# Clock gate copies
# The flops behind one enable spread over up to a millimetre, and a tree behind a gate would add
# its delay below the plain leaves. So the flops of each enable, over all gates that share it, are
# taken in groups of at most five, each grown from the flop farthest from the rest towards its
# nearest neighbours while the group's box is at most 60 um either way and 70 um in width and
# height together. Each group gets its own copy of the gate at its centre. On the first routed
# trial five flops in a 60 um box reached 155 ps of slew at the typical corner, over the 140 ps
# that the copies are held to, and those within 70 um of half perimeter stayed under 131 ps.
set gate_copy_sinks 5
set gate_copy_span [expr {60 * $dbu}]
set gate_copy_perimeter [expr {70 * $dbu}]

proc grown_groups {sinks max_count max_span max_perimeter} {
  set points [lmap sink $sinks {list {*}[iterm_point $sink] $sink}]
  set groups {}
  while {[llength $points] > 0} {
    set sum_x 0
    set sum_y 0
    foreach point $points {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    set center_x [expr {$sum_x / [llength $points]}]
    set center_y [expr {$sum_y / [llength $points]}]
    set ranked [lmap point $points {
      list [expr {abs([lindex $point 0] - $center_x) + abs([lindex $point 1] - $center_y)}] $point
    }]
    lassign [lindex [lsort -integer -decreasing -index 0 $ranked] 0 1] seed_x seed_y
    set near [lsort -integer -index 0 [lmap point $points {
      list [expr {abs([lindex $point 0] - $seed_x) + abs([lindex $point 1] - $seed_y)}] $point
    }]]
    set group {}
    set rest {}
    set low_x $seed_x
    set high_x $seed_x
    set low_y $seed_y
    set high_y $seed_y
    foreach item $near {
      lassign [lindex $item 1] x y sink
      set box_x [expr {max($high_x, $x) - min($low_x, $x)}]
      set box_y [expr {max($high_y, $y) - min($low_y, $y)}]
      if {[llength $group] < $max_count && $box_x <= $max_span && $box_y <= $max_span
          && $box_x + $box_y <= $max_perimeter} {
        lappend group $sink
        set low_x [expr {min($low_x, $x)}]
        set high_x [expr {max($high_x, $x)}]
        set low_y [expr {min($low_y, $y)}]
        set high_y [expr {max($high_y, $y)}]
      } else {
        lappend rest [lindex $item 1]
      }
    }
    lappend groups $group
    set points $rest
  }
  return $groups
}

# Net behind the buffers that placement put on an enable
proc enable_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match {sg13g2_buf_*} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# Gates are grouped by the source of their enable, so that the gates of one enable that synthesis
# split and placement buffered apart are copied as one. Each copy takes its enable from the gate
# that held most of its flops, which keeps the repeater nets' loads as they were.
set enables [dict create]
foreach gate [$block getInsts] {
  if {![string match {*lgcp*} [[$gate getMaster] getName]]} {
    continue
  }
  set key [list [enable_source [[$gate findITerm GATE] getNet]] [[$gate findITerm CLK] getNet]]
  dict lappend enables $key $gate
}

# Test enables of the copies
# A copy takes its test enable from a scan_en leaf under the fanout limit: that of one of its own
# flops, or else the nearest within 40 um. The placement's fanout repair fills most leaves to the
# limit, so the other copies get a small tree of their own from the scan_en pin's buffer. On its
# gate's leaf, far from most copies, the fanout repair after the tree added about one buffer for
# every two copies (R22).
proc input_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

set ::scan_enable_leaves [dict create]
set ::scan_enable_reach [expr {40 * $dbu}]
foreach inst [$block getInsts] {
  set scan_enable [$inst findITerm SCE]
  if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL" || [string match {*lgcp*} [[$inst getMaster] getName]]} {
    continue
  }
  set leaf [$scan_enable getNet]
  if {![dict exists $::scan_enable_leaves $leaf]} {
    set driver [$leaf getFirstOutput]
    dict set ::scan_enable_leaves $leaf [list [input_loads $leaf] [iterm_point [expr {$driver eq "NULL" ? $scan_enable : $driver}]]]
  }
}

proc take_leaf {leaf} {
  lassign [dict get $::scan_enable_leaves $leaf] loads point
  dict set ::scan_enable_leaves $leaf [list [expr {$loads + 1}] $point]
  return $leaf
}

proc test_enable_leaf {sinks} {
  foreach sink $sinks {
    set scan_enable [[$sink getInst] findITerm SCE]
    if {$scan_enable ne "NULL" && [dict exists $::scan_enable_leaves [$scan_enable getNet]]
        && [lindex [dict get $::scan_enable_leaves [$scan_enable getNet]] 0] < $::buffer_tree_fanout} {
      return [take_leaf [$scan_enable getNet]]
    }
  }
  lassign [centroid $sinks] x y
  set nearest ""
  set nearest_distance $::scan_enable_reach
  dict for {leaf entry} $::scan_enable_leaves {
    lassign $entry loads point
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$loads < $::buffer_tree_fanout && $distance <= $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  return [expr {$nearest eq "" ? "" : [take_leaf $nearest]}]
}

set gate_copies 0
set gate_test_enables {}
set scan_enable_overflow {}
set gates_merged 0
set empty_enables 0
set gate_groups [dict create]
dict for {key gates} $enables {
  set sinks {}
  set origin [dict create]
  foreach gate $gates {
    set inputs [list [[$gate findITerm GATE] getNet] [[$gate findITerm SCE] getNet]]
    set gated_net [[$gate findITerm GCLK] getNet]
    foreach iterm [$gated_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
        dict set origin $iterm $inputs
      }
    }
  }
  set first [lindex $gates 0]
  set master [$first getMaster]
  set stem [$first getName]
  foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set gate_test_enable [[$gate findITerm SCE] getNet]
    lappend gate_test_enables $gate_test_enable
    if {[dict exists $::scan_enable_leaves $gate_test_enable]} {
      lassign [dict get $::scan_enable_leaves $gate_test_enable] loads point
      dict set ::scan_enable_leaves $gate_test_enable [list [expr {$loads - 1}] $point]
    }
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $gated_net
  }
  if {[llength $sinks] == 0} {
    incr empty_enables
    incr gates_merged [llength $gates]
    continue
  }
  incr gates_merged [expr {[llength $gates] - 1}]
  set clock_net [lindex $key 1]
  set index 0
  foreach group [grown_groups $sinks $gate_copy_sinks $gate_copy_span $gate_copy_perimeter] {
    set votes [dict create]
    foreach sink $group {
      dict incr votes [dict get $origin $sink]
    }
    set inputs [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
    set enable [lindex $inputs 0]
    set name [expr {$index == 0 ? $stem : "${stem}_copy_$index"}]
    set copy [odb::dbInst_create $block $master $name]
    [$copy findITerm CLK] connect $clock_net
    [$copy findITerm GATE] connect $enable
    set leaf [test_enable_leaf $group]
    if {$leaf eq ""} {
      lappend scan_enable_overflow [$copy findITerm SCE]
    } else {
      [$copy findITerm SCE] connect $leaf
    }
    set copy_net [odb::dbNet_create $block "clock_gate_${gate_copies}_net"]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach sink $group {
      $sink disconnect
      $sink connect $copy_net
    }
    lassign [centroid $group] x y
    $copy setLocation [expr {$x - [$master getWidth] / 2}] $y
    $copy setPlacementStatus PLACED
    dict incr gate_groups [llength $group]
    incr gate_copies
    incr index
  }
}

# scan_en buffers that fed only the gates
set unloaded_buffers 0
foreach net [lsort -unique $gate_test_enables] {
  while {$net ne "NULL" && [input_loads $net] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match {sg13g2_buf_*} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set buffer [$driver getInst]
    set input_net [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr unloaded_buffers
    set net $input_net
  }
}
utl::info FLW 965 "Clock gate copies: $unloaded_buffers scan_en buffers left without load removed"

# Tree of the copies that found no leaf, from the scan_en pin's buffer, of the smallest size until
# the rest of scan_en is sized after the tree
set scan_enable_root [[$block findBTerm scan_en] getNet]
foreach iterm [$scan_enable_root getITerms] {
  if {[$iterm isInputSignal] && [string match {sg13g2_buf_*} [[[$iterm getInst] getMaster] getName]]} {
    set scan_enable_root [[[$iterm getInst] findITerm X] getNet]
  }
}
set ::buffer_tree_count 0
if {[llength $scan_enable_overflow] > 0} {
  set smallest [[ord::get_db] findMaster sg13g2_buf_1]
  set tree_net [tree_buffer $smallest scan_enable_tree $scan_enable_overflow $scan_enable_root]
  build_level $scan_enable_overflow [tree_depth [llength $scan_enable_overflow]] $tree_net scan_enable_tree $smallest $smallest
}
utl::info FLW 966 "Clock gate copies: [expr {$gate_copies - [llength $scan_enable_overflow]}] test enables on scan_en leaves, [llength $scan_enable_overflow] on a tree of $::buffer_tree_count buffers"

# Sinks on the port's net, with their places
set sinks {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}

# Root at the pin, trunk to the centre
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set center_x [expr {($core_lx + $core_ux) / 2}]
set center_y [expr {($core_ly + $core_uy) / 2}]
set trunk [htree_buffer clock_root $pin_x [expr {$core_ly + 2 * 3.78 * $dbu}] $root_net]
set center [htree_buffer clock_center $center_x $center_y $trunk]

# H-tree: splits alternate east-west and north-south, at half the distance every second level
set width [expr {$core_ux - $core_lx}]
set height [expr {$core_uy - $core_ly}]
set ::level_nets [list [list $center $center_x $center_y]]
set step_x [expr {$width / 4.0}]
set step_y [expr {$height / 4.0}]
for {set level 1} {$level <= 6} {incr level} {
  set next {}
  set index 0
  foreach node $::level_nets {
    lassign $node net x y
    if {$level % 2 == 1} {
      set places [list [list [expr {$x - $step_x}] $y] [list [expr {$x + $step_x}] $y]]
    } else {
      set places [list [list $x [expr {$y - $step_y}]] [list $x [expr {$y + $step_y}]]]
    }
    foreach place $places {
      lassign $place child_x child_y
      set name [expr {$level == 6 ? "clock_tap_$index" : "clock_h${level}_$index"}]
      lappend next [list [htree_buffer $name $child_x $child_y $net] $child_x $child_y]
      incr index
    }
  }
  if {$level % 2 == 0} {
    set step_x [expr {$step_x / 2.0}]
    set step_y [expr {$step_y / 2.0}]
  }
  set ::level_nets $next
}

proc nearest_tap {x y} {
  set best ""
  set best_distance ""
  foreach tap $::level_nets {
    lassign $tap net tap_x tap_y
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Each SRAM and its read registers hang on the tap nearest the SRAM's clock pin, so the read
# path from A_CLK to the registers shares one branch.
set assigned [dict create]
foreach sink $sinks {
  set macro [$sink getInst]
  if {[[$macro getMaster] getType] ne "BLOCK"} {
    continue
  }
  set pin_box [$sink getBBox]
  set tap [nearest_tap [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [$pin_box yMin]]
  dict set assigned [$macro getName] $tap
  foreach output [$macro getITerms] {
    if {![string match {A_DOUT*} [[$output getMTerm] getName]] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {[$load getInst] ne $macro} {
        dict set assigned [[$load getInst] getName] $tap
      }
    }
  }
}

set tap_sinks [dict create]
foreach sink $sinks {
  set name [[$sink getInst] getName]
  if {[dict exists $assigned $name]} {
    set tap [dict get $assigned $name]
  } else {
    set tap [nearest_tap {*}[iterm_point $sink]]
  }
  dict lappend tap_sinks [$tap getName] $sink
}

# Tap trees
# The plain sinks of a tap are cut into clusters of at most eight, each behind a cluster buffer at
# its centre. Cluster buffers and gate copies together are the units of the tap, and levels of
# branch buffers, each for up to eight, join them to the tap. Every tap gets as many branch levels
# as the fullest one needs, so that all units sit at the same depth.
set cluster_master [[ord::get_db] findMaster sg13g2_buf_4]
set branch_master [[ord::get_db] findMaster sg13g2_buf_8]
set cluster_count 0
set dead_taps 0
set tap_units [dict create]
foreach tap $::level_nets {
  set tap_net [lindex $tap 0]
  set tap_name [$tap_net getName]
  set stem [regsub {_net$} $tap_name {}]
  if {![dict exists $tap_sinks $tap_name]} {
    # A tap over an SRAM or past the last row has no sink, so its buffer goes.
    foreach iterm [$tap_net getITerms] {
      if {[$iterm isOutputSignal]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    odb::dbNet_destroy $tap_net
    set ::clock_tree_nets [lsearch -all -inline -not $::clock_tree_nets $tap_name]
    incr dead_taps
    continue
  }
  set plain {}
  set units {}
  foreach sink [dict get $tap_sinks $tap_name] {
    $sink disconnect
    if {[string match {*lgcp*} [[[$sink getInst] getMaster] getName]]} {
      lappend units $sink
    } else {
      lappend plain $sink
    }
  }
  set clusters [expr {([llength $plain] + 7) / 8}]
  set index 0
  foreach part [expr {$clusters > 0 ? [split_sinks $plain $clusters] : {}}] {
    set buffer [clock_buffer $cluster_master "${stem}_cluster_$index" $part ""]
    lappend units [$buffer findITerm A]
    incr cluster_count
    incr index
  }
  dict set tap_units $stem [list $tap_net $units]
}

set branch_depth 1
dict for {stem entry} $tap_units {
  set branch_depth [expr {max($branch_depth, [tree_depth [llength [lindex $entry 1]]])}]
}
set ::buffer_tree_count 0
dict for {stem entry} $tap_units {
  lassign $entry tap_net units
  build_level $units $branch_depth $tap_net "${stem}_branch" $branch_master $branch_master
}
foreach net [$block getNets] {
  if {[string match {clock_tap_*_branch*} [$net getName]]} {
    $net setSigType CLOCK
  }
}
set branch_count $::buffer_tree_count

foreach net $::clock_tree_nets {
  if {![string match {clock_tap_*} $net]} {
    assign_ndr -ndr clock_trunk -net $net
  }
}

# Legal places for the new buffers and copies before the builder runs
detailed_placement

# The builder makes only the trees of the port clocks.
set builder_nets {}
foreach clock {rx_clk0 rx_clk1 tx_clk0 tx_clk1 reg_clk} {
  lappend builder_nets [[[$block findBTerm $clock] getNet] getName]
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $builder_nets]]
set group_sizes [lmap size [lsort -integer [dict keys $gate_groups]] {string cat "$size:[dict get $gate_groups $size]"}]
set copies_added [expr {$gate_copies - ([dict size $enables] - $empty_enables)}]
utl::info FLW 961 "core_clk H-tree: [llength $::clock_tree_nets] buffers, [expr {[llength $::level_nets] - $dead_taps}] taps with sinks ($dead_taps removed), [expr {$branch_count + $cluster_count}] branch and cluster buffers in $branch_depth branch levels, [llength $sinks] sinks"
utl::info FLW 962 "core_clk gate copies: $copies_added added, $gate_copies in all for [dict size $enables] enables, $gates_merged gates merged, flops per copy $group_sizes"
