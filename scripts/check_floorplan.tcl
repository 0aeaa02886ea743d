# Floorplan and scan targets held against a placed or routed DEF and the flow's settings
# (run through the flow's run target, which exports them; PLACED_DEF names the layout)

# Targets
# A placed layout may sit up to 12 points under the routed utilization, which the clock tree and
# timing repair still have to fill. A routed one must be within a point of it.
set util_target    0.62
set util_below     [expr {[string match *6_final.def $::env(PLACED_DEF)] ? 0.01 : 0.12}]
set aspect_target  1.4
set halo_least     40.0
set top_signal     Metal5
set chain_plan     {core_clk 11 rx_clk0 1 rx_clk1 1 tx_clk0 1 tx_clk1 1 reg_clk 1}
set chain_exclude  {*sync_q* *meta_q* *release_q*}

# Pin sides: the first pattern that matches a port gives its edge
set pin_sides {
  {host_.*}    north
  {reg_clk}    north
  {reg_rst_n}  north
  {app_.*}     east
  {.*}         south
}

# SRAMs: corner or edge, and the edge that their pins face
set sram_plan {
  u_fb0   {west south} north
  u_cons0 {west}       south
  u_cons1 {west}       north
  u_prov0 {west}       south
  u_prov1 {west}       north
  u_sched {west north} south
  u_fb1   {east south} north
  u_log0  {north}      south
  u_log1  {east north} south
}

# On a routed layout, a miss that signoff/pending lists under floorplan_NAME is printed as open
# and not counted, and a listed item that passes fails, so that its row is removed.
set open_rows [dict create]
set pending_file [file join [file dirname [info script]] .. signoff pending]
if {[string match *6_final.def $::env(PLACED_DEF)] && [file exists $pending_file]} {
  set handle [open $pending_file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^floorplan_(\S+)\s+(.+)$} $line -> item reason]} {
      dict set open_rows $item $reason
    }
  }
  close $handle
}

set failures 0
proc result {name ok detail} {
  if {[dict exists $::open_rows $name]} {
    if {$ok} {
      set detail "$detail, but listed in signoff/pending"
    } else {
      puts [format "%-14s %s  %s (listed: %s)" $name open $detail [dict get $::open_rows $name]]
      return
    }
    set ok 0
  }
  puts [format "%-14s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
  if {!$ok} {
    incr ::failures
  }
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# Settings
set setting_errors {}
if {$::env(MAX_ROUTING_LAYER) ne $top_signal} {
  lappend setting_errors "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER)"
}
if {abs($::env(CORE_UTIL_TARGET) - $util_target) > 1e-6} {
  lappend setting_errors "CORE_UTIL_TARGET $::env(CORE_UTIL_TARGET)"
}
if {abs($::env(CORE_ASPECT_TARGET) - $aspect_target) > 1e-6} {
  lappend setting_errors "CORE_ASPECT_TARGET $::env(CORE_ASPECT_TARGET)"
}
foreach value $::env(MACRO_PLACE_HALO) {
  if {$value < $halo_least} {
    lappend setting_errors "MACRO_PLACE_HALO $::env(MACRO_PLACE_HALO)"
  }
}
set def_core [lmap v [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$v / $dbu}}]
foreach want $::env(CORE_AREA) have $def_core {
  if {abs($want - $have) > 0.01} {
    lappend setting_errors "core [join $def_core { }] against CORE_AREA $::env(CORE_AREA)"
    break
  }
}
result settings [expr {[llength $setting_errors] == 0}] [join $setting_errors "; "]

# Utilization and aspect
set cell_area 0.0
foreach inst $cells {
  if {![regexp {fill|decap} [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set cell_area [expr {$cell_area + [$box getDX] * double([$box getDY])}]
  }
}
set macro_area 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [$box getDX] * double([$box getDY])}]
}
set core_area [expr {[$core dx] * double([$core dy])}]
set util [expr {($cell_area + $macro_area) / $core_area}]
set aspect [expr {[$core dx] / double([$core dy])}]
result utilization [expr {$util <= $util_target + 0.01 && $util >= $util_target - $util_below}] \
  [format "%.1f %% of the core (cells %.3f mm2, macros %.3f mm2), target %.0f %% routed" \
    [expr {100 * $util}] [expr {$cell_area / $dbu / $dbu / 1e6}] [expr {$macro_area / $dbu / $dbu / 1e6}] \
    [expr {100 * $util_target}]]
result aspect [expr {abs($aspect - $aspect_target) <= 0.01 * $aspect_target}] \
  [format "core %.2f x %.2f um, %.3f:1" [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}] $aspect]

# Macros: orientation, corners and edges, pin edge
proc sram_of {wrapper} {
  foreach inst $::macros {
    if {[regexp "^${wrapper}\[./\]u_mem\$" [$inst getName]]} {
      return $inst
    }
  }
  return "NULL"
}
# Pins are on the bottom edge of the unrotated macro.
set pin_edge {R0 south MY south MX north R180 north}
set macro_errors {}
foreach {wrapper edges facing} $sram_plan {
  set inst [sram_of $wrapper]
  if {$inst eq "NULL"} {
    lappend macro_errors "$wrapper missing"
    continue
  }
  set orient [$inst getOrient]
  if {![dict exists $pin_edge $orient]} {
    lappend macro_errors "$wrapper turned $orient"
    continue
  }
  if {[dict get $pin_edge $orient] ne $facing} {
    lappend macro_errors "$wrapper pins face [dict get $pin_edge $orient]"
  }
  set box [$inst getBBox]
  set flush [dict create \
    west  [expr {[$box xMin] == [$core xMin]}] east  [expr {[$box xMax] == [$core xMax]}] \
    south [expr {[$box yMin] == [$core yMin]}] north [expr {[$box yMax] == [$core yMax]}]]
  foreach edge $edges {
    if {![dict get $flush $edge]} {
      lappend macro_errors "$wrapper off the $edge core edge"
    }
  }
}
if {[llength $macros] != [llength $sram_plan] / 3} {
  lappend macro_errors "[llength $macros] macros"
}
result macros [expr {[llength $macro_errors] == 0}] \
  [expr {[llength $macro_errors] ? [join $macro_errors "; "] : "[llength $macros] placed, none turned by 90 degrees"}]

# Keep-outs: the declared halo, and no cell inside it
set halo_errors {}
set keep [expr {round($halo_least * $dbu)}]
foreach inst $macros {
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [$halo xMin] < $keep || [$halo yMin] < $keep || [$halo xMax] < $keep || [$halo yMax] < $keep} {
    lappend halo_errors "[$inst getName] halo under $halo_least um"
  }
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $keep}]
  set y1 [expr {[$box yMin] - $keep}]
  set x2 [expr {[$box xMax] + $keep}]
  set y2 [expr {[$box yMax] + $keep}]
  set inside 0
  foreach cell $cells {
    set cb [$cell getBBox]
    if {[$cb xMax] > $x1 && [$cb xMin] < $x2 && [$cb yMax] > $y1 && [$cb yMin] < $y2} {
      incr inside
    }
  }
  if {$inside} {
    lappend halo_errors "$inside cells within $halo_least um of [$inst getName]"
  }
}
result keep-outs [expr {[llength $halo_errors] == 0}] \
  [expr {[llength $halo_errors] ? [join $halo_errors "; "] : "$halo_least um around every macro, no cell inside"}]

# Pin sides and layers
set pin_errors {}
set placed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set kind [[$bterm getNet] getSigType]
  set box [$bterm getBBox]
  if {$kind eq "POWER" || $kind eq "GROUND"} {
    continue
  }
  foreach {pattern side} $pin_sides {
    if {[regexp "^(${pattern})\$" $name]} {
      break
    }
  }
  if {[$box xMin] == [$die xMin]} {
    set where west
  } elseif {[$box xMax] == [$die xMax]} {
    set where east
  } elseif {[$box yMin] == [$die yMin]} {
    set where south
  } elseif {[$box yMax] == [$die yMax]} {
    set where north
  } else {
    set where inside
  }
  if {$where ne $side} {
    lappend pin_errors "$name on $where, not $side"
  }
  incr placed
}
result pin-sides [expr {[llength $pin_errors] == 0}] \
  [expr {[llength $pin_errors] ? "[llength $pin_errors] wrong, such as [lrange $pin_errors 0 4]" : "$placed signal pins on their edges"}]

# Scan chains
# Timing repair on the routed block also puts inverter pairs on chain nets.
proc buffer_like {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate4sd[123])_} [[$inst getMaster] getName]]
}

proc driven_root {iterm pins} {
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
    set next "NULL"
    foreach pin $pins {
      if {[set next [$driver findITerm $pin]] ne "NULL"} {
        break
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# Scan-data pins and scan outputs reached from a net through buffers and inverters
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $iterm
      } elseif {[buffer_like $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

set chain_errors {}
set chained [dict create]
set chain_domains {}
set lengths {}
for {set index 0} {$index < 16} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend chain_errors "scan_in\[$index\] drives nothing"
    lappend chain_domains ""
    continue
  }
  set net [$port getNet]
  set domains {}
  set length 0
  set end ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set end "[llength $loads] scan loads"
      break
    }
    set load [lindex $loads 0]
    if {[string match *BTerm* $load]} {
      set end [$load getName]
      break
    }
    set flop [$load getInst]
    if {[dict exists $chained [$flop getName]]} {
      set end "loop at [$flop getName]"
      break
    }
    dict set chained [$flop getName] $index
    incr length
    foreach pattern $chain_exclude {
      if {[string match $pattern [$flop getName]]} {
        lappend chain_errors "chain $index holds [$flop getName]"
      }
    }
    if {[driven_root [$flop findITerm SCE] {A}] ne "scan_en"} {
      lappend chain_errors "chain $index holds [$flop getName], whose scan enable is not scan_en"
    }
    lappend domains [driven_root [$flop findITerm CLK] {CLK A}]
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL"} {
      set end "open after [$flop getName]"
      break
    }
  }
  if {$end ne "scan_out\[$index\]"} {
    lappend chain_errors "chain $index ends at $end"
  }
  set domains [lsort -unique $domains]
  if {[llength $domains] != 1} {
    lappend chain_errors "chain $index spans clocks {$domains}"
  }
  lappend chain_domains [lindex $domains 0]
  lappend lengths $length
}

# Chains per clock against the plan
foreach {domain count} $chain_plan {
  set have [llength [lsearch -all -exact $chain_domains $domain]]
  if {$have != $count} {
    lappend chain_errors "$have chains on $domain, not $count"
  }
}

# Every scan flop on a chain but the free spares
source [file join [file dirname [info script]] spare_rule.tcl]
set spare_free [spare_free_cells $block]
set loose 0
set spare_flops 0
foreach inst $cells {
  if {[$inst findITerm SCE] eq "NULL" || [$inst findITerm SCD] eq "NULL" || [dict exists $chained [$inst getName]]} {
    continue
  }
  if {[dict exists $spare_free [$inst getName]]} {
    incr spare_flops
  } else {
    incr loose
  }
}
if {$loose} {
  lappend chain_errors "$loose scan flops on no chain"
}
result scan-chains [expr {[llength $chain_errors] == 0}] \
  [expr {[llength $chain_errors] ? [join [lrange $chain_errors 0 5] "; "] : "16 chains, [dict size $chained] flops, lengths [join $lengths /], $spare_flops free spare flops left out"}]

# Spare groups within reach
# A cell is measured from its centre to the middle of the nearest group's free logic cells. Fill,
# decap, macros and the free spares themselves are not measured.
# The grid's step of 191.3 um leaves an open area at most half its diagonal, 135 um, from a group.
# Grid points inside a macro move to the nearest legal rows, so the rows beside u_log0 and u_log1
# have groups of their own. The bound adds a few um for groups moved onto their rows and for the
# placer's spread. One missing group leaves the cells around its place about a whole step, 191 um,
# from the next.
set spare_bound_um 140.0

proc group_centres {block free} {
  set boxes {}
  dict for {name prefix} $free {
    if {[string match *_tie* $name]} {
      continue
    }
    set box [[$block findInst $name] getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $boxes $prefix]} {
      lassign [dict get $boxes $prefix] x0 y0 x1 y1
      set edges [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    dict set boxes $prefix $edges
  }
  set centres {}
  dict for {prefix box} $boxes {
    lassign $box x0 y0 x1 y1
    lappend centres [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
  }
  return $centres
}

# Distance of every measured cell to its nearest group: count, sum, worst, worst cell and cells over
# the bound
proc group_distances {cells free centres bound} {
  set count 0
  set sum 0.0
  set worst 0.0
  set worst_cell ""
  set over 0
  set bound_squared [expr {double($bound) * $bound}]
  foreach inst $cells {
    set name [$inst getName]
    if {[dict exists $free $name] || [regexp {fill|decap} [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set best 1e300
    foreach {cx cy} $centres {
      set squared [expr {($x - $cx) * ($x - $cx) + ($y - $cy) * ($y - $cy)}]
      if {$squared < $best} {
        set best $squared
      }
    }
    incr count
    set sum [expr {$sum + sqrt($best)}]
    if {$best > $bound_squared} {
      incr over
    }
    if {$best > $worst} {
      set worst $best
      set worst_cell $name
    }
  }
  return [list $count $sum [expr {sqrt($worst)}] $worst_cell $over]
}

set centres [group_centres $block $spare_free]
if {[llength $centres] == 0} {
  result spare-distance 0 "no free spare group"
} else {
  lassign [group_distances $cells $spare_free $centres [expr {$spare_bound_um * $dbu}]] measured sum worst worst_cell over
  result spare-distance [expr {$measured > 0 && $over == 0}] [format \
    "%d free groups, %d cells, worst %.1f um (%s), mean %.1f um, %d cells (%.2f %%) over %.0f um" \
    [expr {[llength $centres] / 2}] $measured [expr {$worst / $dbu}] $worst_cell [expr {$sum / max($measured, 1) / $dbu}] \
    $over [expr {100.0 * $over / max($measured, 1)}] $spare_bound_um]
}

# Routing layers: signals up to Metal5, supply pins on TopMetal1, TopMetal2 empty
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_signal] getRoutingLevel]
set layer_errors {}
foreach bterm [$block getBTerms] {
  set kind [[$bterm getNet] getSigType]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set level [[$box getTechLayer] getRoutingLevel]
      if {($kind eq "POWER" || $kind eq "GROUND") && $layer ne "TopMetal1"} {
        lappend layer_errors "supply pin [$bterm getName] on $layer"
      } elseif {$kind ne "POWER" && $kind ne "GROUND" && $level > $top_level} {
        lappend layer_errors "pin [$bterm getName] on $layer"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox getTechLayer] ne "NULL" && [[$sbox getTechLayer] getName] eq "TopMetal2"} {
        lappend layer_errors "[$net getName] has TopMetal2"
        break
      }
    }
  }
}

# Routed signal wires, where the DEF has any, read from its NETS section
set def [open $::env(PLACED_DEF)]
set in_nets 0
set high_layers {}
while {[gets $def line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    break
  } elseif {$in_nets && [regexp {(ROUTED|NEW) +(TopMetal[12])} $line -> _ layer]} {
    lappend high_layers $layer
  }
}
close $def
if {[llength $high_layers]} {
  lappend layer_errors "[llength $high_layers] signal wires on [lsort -unique $high_layers]"
}
result layers [expr {[llength $layer_errors] == 0}] \
  [expr {[llength $layer_errors] ? [join [lrange $layer_errors 0 5] "; "] : "signals $::env(MIN_ROUTING_LAYER) to $top_signal, supply pins on TopMetal1, TopMetal2 empty"}]

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed[expr {[dict size $open_rows] ? ", [dict size $open_rows] listed as open" : ""}]"
