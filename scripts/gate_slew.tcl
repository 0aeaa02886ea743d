# Slew at the flip-flops behind every clock gate and copy, at the typical corner
# (run through the flow's run target; GATE_SLEW_DB, GATE_SLEW_SPEF and GATE_SLEW_LIBS name the
# routed layout, its nominal parasitics and the typical libraries)

# Copies are held to 140 ps, which leaves 10 ps of the 150 ps clock-pin limit for what sign-off's
# own extraction adds.
set slew_limit 0.140

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(GATE_SLEW_LIBS) {
  read_liberty $lib
}
read_db $::env(GATE_SLEW_DB)
unset -nocomplain ::env(LAYOUT_TEST_CONTROLS_FREE)
set ::clock_tree_built 1
read_sdc $::env(GATE_SLEW_SDC)
read_spef $::env(GATE_SLEW_SPEF)

set nets [dict create]
set worst_name ""
set worst 0.0
set over 0
foreach gate [get_cells -filter "ref_name =~ *lgcp*" *] {
  set output [get_pins -of_objects $gate -filter "direction == output"]
  set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
  set net_worst 0.0
  foreach load $loads {
    set net_worst [expr {max($net_worst, [get_property $load slew_max])}]
  }
  dict lappend nets [llength $loads] $net_worst
  if {$net_worst > $slew_limit} {
    incr over
  }
  if {$net_worst > $worst} {
    set worst $net_worst
    set worst_name [get_full_name $gate]
  }
}
if {[dict size $nets] == 0} {
  puts "GATE SLEW FAIL: no clock gate found"
  exit 1
}

puts [format "%-6s %6s %10s %10s" flops gates mean_ps worst_ps]
foreach count [lsort -integer [dict keys $nets]] {
  set slews [dict get $nets $count]
  set mean [expr {[tcl::mathop::+ {*}$slews] / [llength $slews]}]
  puts [format "%-6d %6d %10.1f %10.1f" $count [llength $slews] [expr {1000 * $mean}] \
    [expr {1000 * [tcl::mathfunc::max {*}$slews]}]]
}
set verdict [expr {$over ? "FAIL" : "PASS"}]
puts [format "GATE SLEW %s: %d gate nets, worst %.1f ps at %s, %d over %.0f ps" $verdict \
  [tcl::mathop::+ {*}[lmap count [dict keys $nets] {llength [dict get $nets $count]}]] \
  [expr {1000 * $worst}] $worst_name $over [expr {1000 * $slew_limit}]]
exit [expr {$over ? 1 : 0}]
