# SRAM read registers beside the A_DOUT pins, after global placement

# A 512x64 read takes 6.77 ns from A_CLK to A_DOUT at the slow corner, so the flop that takes
# each output bit must sit just past the macro's halo, straight across from its pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {round(3.78 * $dbu)}]
set keep_out [expr {round($::env(SRAM_HALO_UM) * $dbu)}]

set moved 0
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$macro getBBox]
  set macro_mid_y [expr {([$box yMin] + [$box yMax]) / 2}]

  foreach output [$macro getITerms] {
    if {![string match {A_DOUT*} [[$output getMTerm] getName]] || [$output getNet] eq "NULL"} {
      continue
    }
    set pin_box [$output getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

    # Pins on the top edge (MX) face north, those on the bottom edge (R0) south.
    if {[$pin_box yMin] > $macro_mid_y} {
      set target_y [expr {[$box yMax] + $keep_out}]
    } else {
      set target_y [expr {[$box yMin] - $keep_out - $row_height}]
    }

    foreach load [[$output getNet] getITerms] {
      if {[$load getInst] eq $macro || ![$load isInputSignal]} {
        continue
      }
      set flop [$load getInst]
      if {![[$flop getMaster] isSequential]} {
        utl::warn FLW 941 "[$output getName] drives [$flop getName], which is no register"
        continue
      }
      set width [[$flop getMaster] getWidth]
      $flop setLocation [expr {$pin_x - $width / 2}] $target_y
      $flop setPlacementStatus PLACED
      incr moved
    }
  }
}
utl::info FLW 942 "SRAM read registers: $moved flops placed at their A_DOUT pins"
