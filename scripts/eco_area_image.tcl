# Pictures of the ECO's changed area, with the cells that release 1.0's layout does not have highlighted
# Highlights need the viewer, so the script loads the layout and then runs itself again in it.
proc save_area_image {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]

  set start [dict create]
  set def [open $::env(START_DEF)]
  while {[gets $def line] >= 0} {
    if {[regexp {^\s+- (\S+) (\S+)} $line - name master] && ![string match sg13g2_fill* $master]} {
      dict set start $name 1
    }
  }
  close $def

  gui::clear_highlights -1
  set count 0
  set box {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_fill* $master] || [dict exists $start [$inst getName]]} {
      continue
    }
    incr count
    gui::highlight_inst [$inst getName] 1
    set bbox [$inst getBBox]
    if {$box eq ""} {
      set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [$bbox xMin])}] [expr {min($y0, [$bbox yMin])}] \
                 [expr {max($x1, [$bbox xMax])}] [expr {max($y1, [$bbox yMax])}]]
    }
    puts "eco_area_image: new $master [$inst getName]"
  }
  if {!$count} {
    error "eco_area_image: no new cell"
  }

  puts "eco_area_image: $count new cells"
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  file mkdir [file dirname $::env(ECO_IMAGE_STEM)]

  # The whole span of the new cells, then 300 um around each port's new flop
  set areas [dict create all $box]
  set half [expr {150 * $units}]
  foreach port {0 1} {
    set flop [$block findInst "u_port_rx$port.idle_seen_q\$_DFFE_PP0P_"]
    lassign [$flop getLocation] x y
    dict set areas port$port [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
  }
  set margin [expr {20 * $units}]
  dict for {name area} $areas {
    lassign $area x0 y0 x1 y1
    set microns [list [expr {($x0 - $margin) / double($units)}] [expr {($y0 - $margin) / double($units)}] \
                   [expr {($x1 + $margin) / double($units)}] [expr {($y1 + $margin) / double($units)}]]
    puts "eco_area_image: $name at $microns um"
    save_image -area $microns -width 1600 $::env(ECO_IMAGE_STEM)_$name.png
  }
}

if {![gui::enabled]} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $::env(PLACED_DEF)
  gui::show "source [info script]" false
} else {
  save_area_image
}
