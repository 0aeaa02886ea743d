# Ports and a few arcs of one timing model

read_liberty $::env(VIEWS_LIB)
set cell [lindex [get_lib_cells */valance_irt] 0]

# Bit ports only: a bus stands once as a whole and once bit by bit.
set names [lmap port [get_lib_pins -of_objects $cell] { get_name $port }]
set buses [lsort -unique [lmap name $names { if {![regexp {^(.*)\[\d+\]$} $name -> bus]} continue; set bus }]]
set bits [lmap name $names { if {$name in $buses} continue; set name }]
puts "ports: [llength $bits] bits in [llength $buses] buses and single ports"

set arcs {}
foreach arc [join [get_timing_edges -of_objects $cell]] {
  if {[$arc from] eq "NULL"} continue
  set from [get_name [$arc from]]
  set to [regsub {\[\d+\]$} [get_name [$arc to]] {}]
  dict incr arcs [list $from $to [$arc role]]
}
puts "arcs: [dict size $arcs] kinds"

set failed [expr {[llength $bits] != $::env(VIEWS_SIGNALS)}]
foreach wanted {
  {core_clk app_time_ns {Reg Clk to Q}}
  {core_clk app_capture setup}
  {reg_clk host_rdata {Reg Clk to Q}}
  {reg_clk host_addr setup}
  {reg_clk host_wdata hold}
} {
  if {[dict exists $arcs $wanted]} {
    puts "arc $wanted: [dict get $arcs $wanted]"
  } else {
    puts "arc $wanted: missing"
    set failed 1
  }
}
puts "MODEL [expr {$failed ? "FAIL" : "PASS"}] [file tail $::env(VIEWS_LIB)]"
exit $failed
