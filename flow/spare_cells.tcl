# Spare cell groups for metal-only fixes, fixed on the rows before global placement

set spare_pitch_um   [expr {[info exists ::env(SPARE_PITCH_UM)] ? $::env(SPARE_PITCH_UM) : 200.0}]
set spare_keepout_um [expr {[info exists ::env(SPARE_PIN_KEEPOUT_UM)] ? $::env(SPARE_PIN_KEEPOUT_UM) : 20.0}]

# One group: kind, master, and the tie net of each input pin
# Every input is held by a tie cell of the group, never by a rail, and the library's fanout limit
# of 8 takes four tie cells. Outputs stay open. The flop's clock and reset are held low too, so it
# stays off the clock tree and in reset.
set spare_group {
  inv_a   sg13g2_inv_2    {A lo_a}
  inv_b   sg13g2_inv_2    {A lo_a}
  buf     sg13g2_buf_2    {A lo_a}
  flop    sg13g2_sdfrbp_1 {D lo_a SCD lo_a SCE lo_a CLK lo_a RESET_B lo_a}
  tielo_a sg13g2_tielo    {}
  nand2_a sg13g2_nand2_1  {A lo_b B lo_b}
  nand2_b sg13g2_nand2_1  {A lo_b B lo_b}
  nand3   sg13g2_nand3_1  {A lo_b B lo_b C lo_b}
  tielo_b sg13g2_tielo    {}
  tiehi_a sg13g2_tiehi    {}
  nor2_a  sg13g2_nor2_1   {A hi_a B hi_a}
  nor2_b  sg13g2_nor2_1   {A hi_a B hi_a}
  mux2    sg13g2_mux2_1   {A0 hi_a A1 hi_a S hi_a}
  tiehi_b sg13g2_tiehi    {}
  a21oi   sg13g2_a21oi_1  {A1 hi_b A2 hi_b B1 hi_b}
  o21ai   sg13g2_o21ai_1  {A1 hi_b A2 hi_b B1 hi_b}
  xor2    sg13g2_xor2_1   {A hi_b B hi_b}
}
# The tie cell that drives each tie net, and its output pin
set spare_ties {lo_a {tielo_a L_LO} lo_b {tielo_b L_LO} hi_a {tiehi_a L_HI} hi_b {tiehi_b L_HI}}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]
set pitch [expr {round($spare_pitch_um * $dbu)}]
set keepout [expr {round($spare_keepout_um * $dbu)}]

# Group width: half the cells on each of two rows, the wider half counts
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set half_widths {0 0}
set masters {}
set index 0
foreach {kind master_name pins} $spare_group {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 990 "Spare cells: no master $master_name"
  }
  dict set masters $kind $master
  lset half_widths [expr {$index % 2}] [expr {[lindex $half_widths [expr {$index % 2}]] + [$master getWidth]}]
  incr index
}
# Cells alternate between the rows, so that each row holds about half of the group.
set group_width [tcl::mathfunc::max {*}$half_widths]

# Macro bodies and halos
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    set halo_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    set halo_box [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
  lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $halo_box]
}

# Pin rows' keep-out: a strip along each core edge that carries signal pins in the committed
# pin order (pins are placed after this step)
set pin_order [file normalize [file join [file dirname [info script]] .. doc pin_order.csv]]
set handle [open $pin_order]
set pin_edges {}
foreach line [split [read $handle] \n] {
  if {$line eq "" || [string match {#*} $line] || [string match {name,*} $line]} {
    continue
  }
  lassign [split $line ,] name interface direction use clock edge
  if {$use ni {power ground} && $edge ni $pin_edges} {
    lappend pin_edges $edge
  }
}
close $handle
set keepouts {}
foreach edge $pin_edges {
  switch $edge {
    south { lappend keepouts [list $core_lx $core_ly $core_ux [expr {$core_ly + $keepout}]] }
    north { lappend keepouts [list $core_lx [expr {$core_uy - $keepout}] $core_ux $core_uy] }
    east  { lappend keepouts [list [expr {$core_ux - $keepout}] $core_ly $core_ux $core_uy] }
    west  { lappend keepouts [list $core_lx $core_ly [expr {$core_lx + $keepout}] $core_uy] }
  }
}

proc inside {x y box} {
  lassign $box lx ly ux uy
  return [expr {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy}]
}
proc overlaps {a b} {
  lassign $a alx aly aux auy
  lassign $b blx bly bux buy
  return [expr {$alx < $bux && $blx < $aux && $aly < $buy && $bly < $auy}]
}

# Rows by height: each height may hold several segments where macros cut it.
set rows_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] $row]
}
set row_ys [lsort -integer [dict keys $rows_at]]

# The segment of the row at height y that holds x0 to x1, or NULL
proc row_segment {rows_at y x0 x1} {
  if {![dict exists $rows_at $y]} {
    return "NULL"
  }
  foreach segment [dict get $rows_at $y] {
    lassign $segment lx ux row
    if {$x0 >= $lx && $x1 <= $ux} {
      return $row
    }
  }
  return "NULL"
}

# A group's box with its lower row at y and its centre at x, if both rows hold it and it stays out
# of the keep-outs; x is moved into the rows where it must.
proc group_fits {x y} {
  global rows_at group_width row_height keepouts site_width core_lx
  set x0 [expr {$core_lx + (($x - $group_width / 2 - $core_lx) / $site_width) * $site_width}]
  set x1 [expr {$x0 + $group_width}]
  if {[row_segment $rows_at $y $x0 $x1] eq "NULL" || [row_segment $rows_at [expr {$y + $row_height}] $x0 $x1] eq "NULL"} {
    return {}
  }
  set box [list $x0 $y $x1 [expr {$y + 2 * $row_height}]]
  foreach keep $keepouts {
    if {[overlaps $box $keep]} {
      return {}
    }
  }
  return $box
}

# The legal group place nearest to a point: the point itself if a group fits there, else the
# nearest place along any pair of rows
proc nearest_place {x y} {
  global rows_at row_ys group_width row_height site_width
  set best {}
  set best_distance -1
  foreach row_y $row_ys {
    if {![dict exists $rows_at [expr {$row_y + $row_height}]]} {
      continue
    }
    foreach segment [dict get $rows_at $row_y] {
      lassign $segment lx ux
      # Candidates: the point's own x, clamped into the segment, then steps of a group width
      # away from it, so that a keep-out or a gap in the upper row is passed.
      set cx [expr {min(max($x, $lx + $group_width / 2 + $site_width), $ux - $group_width / 2 - $site_width)}]
      for {set step 0} {$step < 40} {incr step} {
        set found 0
        foreach candidate [list [expr {$cx + $step * $group_width}] [expr {$cx - $step * $group_width}]] {
          if {$candidate < $lx || $candidate > $ux} {
            continue
          }
          set box [group_fits $candidate $row_y]
          if {$box eq {}} {
            continue
          }
          set distance [expr {hypot($candidate - $x, $row_y + $row_height - $y)}]
          if {$best_distance < 0 || $distance < $best_distance} {
            set best $box
            set best_distance $distance
          }
          set found 1
        }
        if {$found} {
          break
        }
      }
    }
  }
  return $best
}

# Lower row of the pair of rows whose middle is nearest to y
proc row_pair_at {y} {
  global row_ys row_height
  set best [lindex $row_ys 0]
  foreach row_y $row_ys {
    if {abs($row_y + $row_height - $y) < abs($best + $row_height - $y)} {
      set best $row_y
    }
  }
  return $best
}

# Bands: two macros of one column, one above the other, with rows between their halos lower than
# the pitch. Each band gets its own row of groups on its centre line, since a grid row would miss
# it, and the grid points that fall in a band or its halos are left to that row.
set bands {}
foreach lower $macros {
  lassign $lower llx lly lux luy lhalo
  set above {}
  foreach upper $macros {
    lassign $upper ulx uly uux uuy uhalo
    if {$uly >= $luy && $ulx < $lux && $llx < $uux && ($above eq {} || $uly < [lindex $above 1])} {
      set above $upper
    }
  }
  if {$above eq {}} {
    continue
  }
  set band_ly [lindex $lhalo 3]
  set band_uy [lindex [lindex $above 4] 1]
  if {$band_uy - $band_ly < 2 * $row_height || $band_uy - $band_ly >= $pitch} {
    continue
  }
  set band_lx [expr {max([lindex $lhalo 0], [lindex [lindex $above 4] 0], $core_lx)}]
  set band_ux [expr {min([lindex $lhalo 2], [lindex [lindex $above 4] 2], $core_ux)}]
  lappend bands [list $band_lx $luy $band_ux [lindex $above 1] $band_ly $band_uy]
}
set bands [lsort -integer -index 1 $bands]

# Groups: name prefix and box
set groups {}
set moved 0
set superseded 0
set band_index 0
foreach band $bands {
  incr band_index
  lassign $band lx body_ly ux body_uy ly uy
  set count [expr {int(ceil(double($ux - $lx) / $pitch))}]
  set step [expr {double($ux - $lx) / $count}]
  set centre_y [row_pair_at [expr {($ly + $uy) / 2}]]
  for {set k 0} {$k < $count} {incr k} {
    set x [expr {round($lx + ($k + 0.5) * $step)}]
    set box [group_fits $x $centre_y]
    if {$box eq {}} {
      set box [nearest_place $x [expr {($ly + $uy) / 2}]]
      incr moved
    }
    if {$box eq {}} {
      utl::error FLW 991 "Spare cells: no place for a group on band $band_index"
    }
    lappend groups [format "spare_%02d_w%d" $k $band_index] $box
  }
}

set columns [expr {int(ceil(double($core_ux - $core_lx) / $pitch))}]
set grid_rows [expr {int(ceil(double($core_uy - $core_ly) / $pitch))}]
set step_x [expr {double($core_ux - $core_lx) / $columns}]
set step_y [expr {double($core_uy - $core_ly) / $grid_rows}]

proc in_band {x y} {
  global bands
  foreach band $bands {
    lassign $band lx body_ly ux body_uy
    if {[inside $x $y [list $lx $body_ly $ux $body_uy]]} {
      return 1
    }
  }
  return 0
}

proc box_centre {box} {
  lassign $box x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# Grid points outside the macros first, then those inside. A point in a halo or the pin rows'
# keep-out moves to the nearest place on the rows where a group fits.
set covered 0
set inside_points {}
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round($core_lx + ($column + 0.5) * $step_x)}]
    set y [expr {round($core_ly + ($row + 0.5) * $step_y)}]
    set in_body 0
    set in_halo 0
    foreach macro $macros {
      lassign $macro mlx mly mux muy halo_box
      if {[inside $x $y [list $mlx $mly $mux $muy]]} {
        set in_body 1
      } elseif {[inside $x $y $halo_box]} {
        set in_halo 1
      }
    }
    if {$in_body} {
      lappend inside_points $column $row $x $y
      continue
    }
    # A point in a band or its halos is the band's row's.
    if {[in_band $x $y]} {
      incr superseded
      continue
    }
    set box [expr {$in_halo ? {} : [group_fits $x [row_pair_at $y]]}]
    if {$box eq {}} {
      set box [nearest_place $x $y]
      incr moved
    }
    if {$box eq {}} {
      utl::error FLW 992 "Spare cells: no place for the group at grid column $column, row $row"
    }
    lappend groups [format "spare_%02d_%02d" $column $row] $box
  }
}

# A point inside a macro moves to the nearest place too, so that the logic along the macro's edge
# keeps its group. It is dropped where that place falls in a band, whose row serves it, or where a
# group already stands within half a grid step of it.
foreach {column row x y} $inside_points {
  set box [nearest_place $x $y]
  if {$box eq {}} {
    utl::error FLW 996 "Spare cells: no place for the group at grid column $column, row $row"
  }
  lassign [box_centre $box] centre_x centre_y
  if {[in_band $centre_x $centre_y]} {
    incr superseded
    continue
  }
  set near 0
  foreach {name other} $groups {
    lassign [box_centre $other] other_x other_y
    if {hypot($other_x - $centre_x, $other_y - $centre_y) < min($step_x, $step_y) / 2} {
      set near 1
    }
  }
  if {$near} {
    incr covered
    continue
  }
  lappend groups [format "spare_%02d_%02d" $column $row] $box
  incr moved
}

# Two groups must not share sites.
foreach {name box} $groups {
  foreach {other other_box} $groups {
    if {$name ne $other && [overlaps $box $other_box]} {
      utl::error FLW 993 "Spare cells: groups $name and $other overlap"
    }
  }
}

# Cells and tie nets
# Names give the grid place and the kind: spare_CC_RR_KIND on the grid, counted from the south-west,
# and spare_KK_wB_KIND on band B. The do-not-touch mark keeps them out of the timing and hold repair.
set cells 0
set area 0
foreach {prefix box} $groups {
  lassign $box x0 y0 x1 y1
  set nets {}
  foreach {tie spec} $spare_ties {
    lassign $spec kind pin
    set net [odb::dbNet_create $block "${prefix}_$tie"]
    dict set nets $tie $net
  }
  set next_x [list $x0 $x0]
  set index 0
  foreach {kind master_name pins} $spare_group {
    set master [dict get $masters $kind]
    set inst [odb::dbInst_create $block $master "${prefix}_$kind"]
    set lane [expr {$index % 2}]
    set y [expr {$y0 + $lane * $row_height}]
    set row [row_segment $rows_at $y $x0 $x1]
    set orient [$row getOrient]
    $inst setOrient $orient
    $inst setLocation [lindex $next_x $lane] $y
    $inst setPlacementStatus FIRM
    lset next_x $lane [expr {[lindex $next_x $lane] + [$master getWidth]}]
    foreach {pin tie} $pins {
      [$inst findITerm $pin] connect [dict get $nets $tie]
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    incr index
  }
  foreach {tie spec} $spare_ties {
    lassign $spec kind pin
    [[$block findInst "${prefix}_$kind"] findITerm $pin] connect [dict get $nets $tie]
  }
  # Marked once connected, since odb connects no pin of a do-not-touch cell
  foreach {kind master_name pins} $spare_group {
    [$block findInst "${prefix}_$kind"] setDoNotTouch 1
  }
  dict for {tie net} $nets {
    $net setDoNotTouch 1
  }
}

set area_um2 [expr {$area / double($dbu) / $dbu}]
utl::info FLW 994 [format "Spare cells: %d groups (%d on %d bands, %d grid points moved from a macro, halo or keep-out, %d left to a band, %d beside a group already), %d cells, %.1f um2" \
  [expr {[llength $groups] / 2}] [expr {[llength [lsearch -all -glob [dict keys $groups] *_w*]]}] [llength $bands] \
  $moved $superseded $covered $cells $area_um2]
foreach {prefix box} $groups {
  lassign $box x0 y0 x1 y1
  utl::info FLW 995 [format "Spare group %s at %.2f %.2f" $prefix [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]
}
