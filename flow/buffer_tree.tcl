# Balanced buffer trees of fanout 8 by recursive cuts of the sinks, for the reset and clock hooks
set ::buffer_tree_fanout 8
set ::buffer_tree_count 0

# Single output of a cell
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Worst transition at the pins that a buffer drives
proc worst_load_slew {inst} {
  set worst 0.0
  set net [get_nets [[[$inst findITerm X] getNet] getName]]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc is_buffer {inst} {
  return [string match {sg13g2_buf_*} [[$inst getMaster] getName]]
}

# Loads behind a net, through buffers, which are removed on the way
proc collect_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set next [[output_iterm $inst] getNet]
      odb::dbInst_destroy $inst
      if {$next ne "NULL"} {
        lappend sinks {*}[collect_sinks $next]
        odb::dbNet_destroy $next
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# A macro's pin stands at the pin itself, other cells' pins at the cell's centre
proc iterm_point {iterm} {
  if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
    set box [$iterm getBBox]
  } else {
    set box [[$iterm getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {sinks} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    lassign [iterm_point $sink] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $sinks]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Splits sinks into parts of near-equal count by cuts across the longer side of their box
proc split_sinks {sinks parts} {
  if {$parts <= 1} {
    return [list $sinks]
  }
  set points {}
  foreach sink $sinks {
    lappend points [list {*}[iterm_point $sink] $sink]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x >= $span_y ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set low_parts [expr {$parts / 2}]
  set cut [expr {[llength $points] * $low_parts / $parts}]
  set low [lmap point [lrange $points 0 [expr {$cut - 1}]] {lindex $point 2}]
  set high [lmap point [lrange $points $cut end] {lindex $point 2}]
  return [concat [split_sinks $low $low_parts] [split_sinks $high [expr {$parts - $low_parts}]]]
}

# Buffer at the centre of its sinks, its input on input_net where one is given
proc placed_buffer {master name sinks input_net} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  lassign [centroid $sinks] x y
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  if {$input_net ne ""} {
    [$buffer findITerm A] connect $input_net
  }
  [$buffer findITerm X] connect [odb::dbNet_create $block "${name}_net"]
  return $buffer
}

proc tree_buffer {master name sinks input_net} {
  incr ::buffer_tree_count
  return [[[placed_buffer $master $name $sinks $input_net] findITerm X] getNet]
}

# Clock buffer whose sinks move to its output net
proc clock_buffer {master name sinks input_net} {
  set buffer [placed_buffer $master $name $sinks $input_net]
  set output_net [[$buffer findITerm X] getNet]
  $output_net setSigType CLOCK
  foreach sink $sinks {
    $sink disconnect
    $sink connect $output_net
  }
  return $buffer
}

# Buffer levels below a net: with depth levels below it, a net serves fanout_limit^(depth + 1) sinks
proc build_level {sinks depth net name branch_master leaf_master} {
  if {$depth == 0} {
    foreach sink $sinks {
      $sink disconnect
      $sink connect $net
    }
    return
  }
  set capacity [expr {$::buffer_tree_fanout ** $depth}]
  set parts [expr {([llength $sinks] + $capacity - 1) / $capacity}]
  set master [expr {$depth == 1 ? $leaf_master : $branch_master}]
  set index 0
  foreach part [split_sinks $sinks $parts] {
    set child [tree_buffer $master "${name}_$index" $part $net]
    build_level $part [expr {$depth - 1}] $child "${name}_$index" $branch_master $leaf_master
    incr index
  }
}

# Groups of at most max_count sinks, none wider or taller than max_span (database units)
proc compact_groups {sinks max_count max_span} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [iterm_point $sink] x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  if {[llength $sinks] <= 1 || ([llength $sinks] <= $max_count && $span <= $max_span)} {
    return [list $sinks]
  }
  set groups {}
  foreach half [split_sinks $sinks 2] {
    lappend groups {*}[compact_groups $half $max_count $max_span]
  }
  return $groups
}

# Levels that a net of the given sinks needs below its driver
proc tree_depth {count} {
  set depth 0
  while {$::buffer_tree_fanout ** ($depth + 1) < $count} {
    incr depth
  }
  return $depth
}
