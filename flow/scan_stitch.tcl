# Scan stitching by location, after the first global placement and again after the hand placement

set block [ord::get_db_block]

# Chains per clock, in the order of their scan_in index
set chain_plan {core_clk 11 rx_clk0 1 rx_clk1 1 tx_clk0 1 tx_clk1 1 reg_clk 1}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Up the west half of a group in bands of four rows, then down the east half, turning at each band
proc snake_order {flops} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set band [expr {round(4 * 3.78 * $dbu)}]
  set points {}
  foreach flop $flops {
    set box [$flop getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $flop]
  }
  set points [lsort -integer -index 0 $points]
  set half [expr {[llength $points] / 2}]
  set order {}
  foreach side {0 1} part [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] {
    set keyed {}
    foreach point $part {
      lassign $point x y flop
      set row [expr {$y / $band}]
      if {$side == 1} {
        set row [expr {-$row}]
      }
      set along [expr {($row % 2 == 0) ? $x : -$x}]
      lappend keyed [list $row $along $flop]
    }
    # Row first, then along it: lsort is stable, so the inner sort gives the order within a row.
    foreach point [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order [lindex $point 2]
    }
  }
  return $order
}

# Net on a pin, made when the pin has none
proc pin_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Tie cells and buffers that drove a scan output in the RTL. On the second stitch the old chain
# end is a flop, which stays.
proc remove_dead_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isSequential]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_net $input
    }
  }
  odb::dbNet_destroy $net
}

# The buffer that placement put on a port, if any
proc port_buffer {net} {
  foreach iterm [$net getITerms] {
    if {[string match {sg13g2_buf_*} [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Chains run from the scan_in port, or its buffer, to the scan_out port, or its buffer.
proc stitch_chain {index flops} {
  set block [ord::get_db_block]
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$index"]
    $in_port connect $net
  }
  set buffer [port_buffer $net]
  if {$buffer ne "NULL"} {
    set net [[$buffer findITerm X] getNet]
  }
  foreach flop $flops {
    [$flop findITerm SCD] connect $net
    set net [pin_net [$flop findITerm Q] "[$flop getName]_scan_q"]
  }
  set old [$out_port getNet]
  set buffer [expr {$old eq "NULL" ? "NULL" : [port_buffer $old]}]
  if {$buffer ne "NULL"} {
    set old [[$buffer findITerm A] getNet]
    [$buffer findITerm A] connect $net
  } else {
    $out_port disconnect
    $out_port connect $net
  }
  if {$old ne "NULL"} {
    remove_dead_net $old
  }
}

# scan_en, with the port buffer that placement adds
set scan_en_nets [list [[$block findBTerm scan_en] getNet]]
set buffer [port_buffer [lindex $scan_en_nets 0]]
if {$buffer ne "NULL"} {
  lappend scan_en_nets [[$buffer findITerm X] getNet]
}

# Scan flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  # Clock gates have an SCE pin on scan_en too, but no scan data pin.
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL" || [$enable getNet] ni $scan_en_nets || [$inst findITerm SCD] eq "NULL"} {
    continue
  }
  dict lappend domains [clock_root [$inst findITerm CLK]] $inst
}
foreach domain [dict keys $domains] {
  if {![dict exists $chain_plan $domain]} {
    utl::error FLW 931 "[llength [dict get $domains $domain]] scan flops on clock '$domain', which has no chain"
  }
}

set index 0
foreach {domain count} $chain_plan {
  set flops {}
  if {[dict exists $domains $domain]} {
    set flops [dict get $domains $domain]
  }
  if {[llength $flops] < $count} {
    utl::error FLW 932 "Clock $domain has [llength $flops] scan flops for $count chains"
  }

  # Equal shares in strips from west to east
  set by_x {}
  foreach flop $flops {
    lappend by_x [list [lindex [$flop getLocation] 0] $flop]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set total [llength $by_x]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    set strip [lmap item [lrange $by_x $first $last] {lindex $item 1}]
    stitch_chain $index [snake_order $strip]
    utl::info FLW 933 "Scan chain $index on $domain: [llength $strip] flops"
    incr index
  }
}
