# Port registers beside their pins, after global placement

# The application outputs leave 4.4 ns after the mean clock arrival, so their registers must sit
# at the east pins, and the other ports' registers follow the same rule on their own edges. The
# placer pulls them toward their logic instead, up to a millimetre from the pin.
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc single_input {inst} {
  set inputs [lmap iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set iterm } else { continue }
  }]
  return [expr {[llength $inputs] == 1}]
}

# Register that drives an output, with the buffers in between
proc output_cells {net} {
  set cells {}
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set cells [linsert $cells 0 $inst]
    if {[[$inst getMaster] isSequential]} {
      return $cells
    }
    if {![single_input $inst]} {
      return {}
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
  }
  return {}
}

# Registers that sample an input on their D pin, directly, through buffers or through the one
# select gate in front of each FIFO storage flop
proc input_cells {net {gate_allowed 1}} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend cells $inst
      }
      continue
    }
    if {[$master getType] eq "BLOCK"} {
      continue
    }
    set output [output_pin $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    if {[single_input $inst]} {
      set behind [input_cells [$output getNet] $gate_allowed]
    } elseif {$gate_allowed} {
      set behind [input_cells [$output getNet] 0]
    } else {
      continue
    }
    if {[llength $behind] > 0} {
      lappend cells $inst {*}$behind
    }
  }
  return $cells
}

# Cells of one port go in a stack from the pin into the core, one row or cell width a step.
proc place_at_pin {bterm cells} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row_height [expr {round(3.78 * [$block getDbUnitsPerMicron])}]
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set step 0
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    if {$pin_y <= [$core yMin]} {
      set x [expr {$pin_x - $width / 2}]
      set y [expr {[$core yMin] + $step * $row_height}]
    } elseif {$pin_y >= [$core yMax]} {
      set x [expr {$pin_x - $width / 2}]
      set y [expr {[$core yMax] - ($step + 1) * $row_height}]
    } elseif {$pin_x >= [$core xMax]} {
      set x [expr {[$core xMax] - $width - $step * $width}]
      set y [expr {$pin_y - $row_height / 2}]
    } else {
      set x [expr {[$core xMin] + $step * $width}]
      set y [expr {$pin_y - $row_height / 2}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr step
  }
}

proc port_matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set output_ports {app_cycle_start app_sync* app_time_sec* app_time_ns* txd* tx_en? host_ack host_rdata* host_irq}
set input_ports {app_capture rxd* rx_dv? rx_er?}

set block [ord::get_db_block]
set moved 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set cells {}
  if {[port_matches $name $output_ports]} {
    set cells [lreverse [output_cells $net]]
    if {[llength $cells] == 0} {
      utl::warn FLW 961 "$name is not driven by a register through buffers"
    }
  } elseif {[port_matches $name $input_ports]} {
    set cells [input_cells $net]
    if {[llength $cells] == 0} {
      utl::warn FLW 962 "$name is sampled by no register"
    }
  }
  set cells [dict keys [dict create {*}[concat {*}[lmap cell $cells {list $cell 1}]]]]
  if {[llength $cells] > 0} {
    place_at_pin $bterm $cells
    incr moved [llength $cells]
  }
}
utl::info FLW 963 "Port registers: $moved cells placed at their pins"
