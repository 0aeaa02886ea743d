# core_clk trunk and H-tree, before the tree builder

# The builder's own tree from the south pin reached 4.9 ns of insertion with 3.2 ns of skew, over
# the 2.7 ns cap. So a root buffer at the pin drives a trunk straight north to the core centre,
# an H-tree of six levels spreads it to 64 taps, and every core_clk sink goes to its nearest tap.
# The builder then makes the clusters below each tap.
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
# The flops behind one clock gate spread over a millimetre or more of the table, and a tree from
# the gate adds about 1 ns. So each gate is copied for every group of up to 6 of its flops within
# 60 um, each copy sits at the centre of its group, and the copies' clock pins join the tree like
# the flops around them.
source [file join [file dirname [info script]] buffer_tree.tcl]
set gate_copy_sinks 6
set gate_copy_span [expr {60 * $dbu}]
set gate_copies 0
foreach gate [$block getInsts] {
  if {![string match {*lgcp*} [[$gate getMaster] getName]]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set gated_sinks [lsearch -all -inline -not [$gated_net getITerms] [$gate findITerm GCLK]]
  set groups [compact_groups $gated_sinks $gate_copy_sinks $gate_copy_span]
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set copy $gate
      set copy_net $gated_net
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy_$index"]
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set copy_net [odb::dbNet_create $block "clock_gate_${gate_copies}_net"]
      $copy_net setSigType CLOCK
      [$copy findITerm GCLK] connect $copy_net
      foreach sink $group {
        $sink disconnect
        $sink connect $copy_net
      }
      incr gate_copies
    }
    lassign [centroid $group] x y
    $copy setLocation [expr {$x - [[$copy getMaster] getWidth] / 2}] $y
    $copy setPlacementStatus PLACED
    incr index
  }
}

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

proc iterm_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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

foreach sink $sinks {
  set name [[$sink getInst] getName]
  if {[dict exists $assigned $name]} {
    set tap [dict get $assigned $name]
  } else {
    set tap [nearest_tap {*}[iterm_center $sink]]
  }
  $sink disconnect
  $sink connect $tap
}

foreach net $::clock_tree_nets {
  if {![string match {clock_tap_*} $net]} {
    assign_ndr -ndr clock_trunk -net $net
  }
}

# Legal places for the new buffers before the builder reads them
detailed_placement

# The builder makes the trees below the taps and those of the port clocks, and nothing above.
set builder_nets [lsearch -all -inline $::clock_tree_nets clock_tap_*]
foreach clock {rx_clk0 rx_clk1 tx_clk0 tx_clk1 reg_clk} {
  lappend builder_nets [[[$block findBTerm $clock] getNet] getName]
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $builder_nets]]
utl::info FLW 961 "core_clk H-tree: [llength $::clock_tree_nets] nets, [llength $sinks] sinks on [llength $::level_nets] taps, $gate_copies clock gate copies"
