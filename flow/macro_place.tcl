# SRAM placement: frame buffers in the south corners, IO buffers and the schedule up the west edge,
# logs in the north-east corner

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# Each wrapper holds one SRAM named u_mem, so the macro is found by its wrapper's name and its master.
proc find_sram {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" && [regexp "^${wrapper}\[./\]u_mem\$" [$inst getName]]} {
      return $inst
    }
  }
  utl::error FLW 901 "No SRAM found in wrapper $wrapper"
}

proc macro_size {wrapper} {
  set master [[find_sram $wrapper] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc place_sram {wrapper x y orient} {
  lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set inst [find_sram $wrapper]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  # The halo is stored as distances from the macro's edges.
  set keep_x [expr {round($halo_x * $dbu)}]
  set keep_y [expr {round($halo_y * $dbu)}]
  odb::dbBox_create $inst $keep_x $keep_y $keep_x $keep_y
}

proc snap {value pitch origin} {
  return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

# West column
# Pins are on the bottom edge in R0, so MX turns them north. The column alternates so that
# fb0/cons0, cons1/prov0 and prov1/sched face each other across three logic bands, while
# cons0/cons1 and prov0/prov1 stand back to back one halo apart.
lassign [macro_size u_fb0] wide_w wide_h
set row_h 3.78
set band_h [expr {($core_uy - $core_ly - 6 * $wide_h - 2 * $halo_y) / 3.0}]
if {$band_h < 2 * $halo_y + 10 * $row_h} {
  utl::error FLW 902 "Core too short for the west column: bands of [format %.1f $band_h] um"
}

set y_cons0 [snap [expr {$core_ly + $wide_h + $band_h}] $row_h $core_ly]
set y_cons1 [expr {$y_cons0 + $wide_h + $halo_y}]
set y_prov0 [snap [expr {$y_cons1 + $wide_h + $band_h}] $row_h $core_ly]
set y_prov1 [expr {$y_prov0 + $wide_h + $halo_y}]

place_sram u_fb0   $core_lx $core_ly MX
place_sram u_cons0 $core_lx $y_cons0 R0
place_sram u_cons1 $core_lx $y_cons1 MX
place_sram u_prov0 $core_lx $y_prov0 R0
place_sram u_prov1 $core_lx $y_prov1 MX
place_sram u_sched $core_lx [expr {$core_uy - $wide_h}] R0

# East corners
place_sram u_fb1 [expr {$core_ux - $wide_w}] $core_ly MX

lassign [macro_size u_log1] log_w log_h
place_sram u_log1 [expr {$core_ux - $log_w}] [expr {$core_uy - $log_h}] R0
place_sram u_log0 [expr {$core_ux - 2 * $log_w - $halo_x}] [expr {$core_uy - $log_h}] R0

