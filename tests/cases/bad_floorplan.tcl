# Bad floorplan for scripts/check_floorplan.tcl, made from a good placed DEF
#
#   openroad -exit tests/cases/bad_floorplan.tcl   with GOOD_DEF, BAD_DEF and the flow's LEF settings
#
# u_fb1 is turned by 90 degrees, a cell sits in u_cons0's keep-out, host_req moves to the south
# edge and one scan chain is cut.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[regexp {^u_fb1[./]u_mem$} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
  }
  if {[regexp {^u_cons0[./]u_mem$} [$inst getName]]} {
    set cons0 [$inst getBBox]
  }
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $inst setLocation [expr {[$cons0 xMax] + 2000}] [$cons0 yMin]
    break
  }
}

set host_req [lindex [[$block findBTerm host_req] getBPins] 0]
set box [lindex [$host_req getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
odb::dbBox_destroy $box
odb::dbBox_create $host_req $layer 1000000 0 [expr {1000000 + $width}] $height

# A chained flop, not a spare flop on its tie net
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data ne "NULL" && [$scan_data getNet] ne "NULL" && ![string match spare_* [$inst getName]]} {
    $scan_data disconnect
    break
  }
}

write_def $::env(BAD_DEF)
