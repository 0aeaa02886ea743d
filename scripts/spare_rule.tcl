# Free spare cells, told by their names together with their connections

# Kinds of a group and their masters
set spare_kinds {
  inv_a sg13g2_inv_2  inv_b sg13g2_inv_2  buf sg13g2_buf_2  flop sg13g2_sdfrbp_1
  nand2_a sg13g2_nand2_1  nand2_b sg13g2_nand2_1  nand3 sg13g2_nand3_1
  nor2_a sg13g2_nor2_1  nor2_b sg13g2_nor2_1  mux2 sg13g2_mux2_1
  a21oi sg13g2_a21oi_1  o21ai sg13g2_o21ai_1  xor2 sg13g2_xor2_1
  tielo_a sg13g2_tielo  tielo_b sg13g2_tielo  tiehi_a sg13g2_tiehi  tiehi_b sg13g2_tiehi
}

# Free spare cells of a block, as a dict from cell name to group prefix. A cell is free when its
# name and master fit a group, every input is on a net that a tie cell of its own group drives,
# and no output has a load. A tie cell is free while every load on its net is a free cell of its
# group.
proc spare_free_cells {block} {
  global spare_kinds
  set named {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || ![regexp {^(spare_\d\d_(?:\d\d|w\d))_(\w+)$} $name -> prefix kind]} {
      continue
    }
    if {[dict exists $spare_kinds $kind] && [dict get $spare_kinds $kind] eq [[$inst getMaster] getName]} {
      dict set named $name [list $inst $prefix $kind]
    }
  }

  # Nets of each group's tie cells
  set tie_nets {}
  dict for {name entry} $named {
    lassign $entry inst prefix kind
    if {![string match tie* $kind]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        dict set tie_nets [[$iterm getNet] getName] $prefix
      }
    }
  }

  # Logic cells
  set free {}
  dict for {name entry} $named {
    lassign $entry inst prefix kind
    if {[string match tie* $kind]} {
      continue
    }
    set ok 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        if {$net eq "NULL" || ![dict exists $tie_nets [$net getName]] || [dict get $tie_nets [$net getName]] ne $prefix} {
          set ok 0
        }
      } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
          set ok 0
        }
      }
    }
    if {$ok} {
      dict set free $name $prefix
    }
  }

  # Tie cells
  set free_ties {}
  dict for {name entry} $named {
    lassign $entry inst prefix kind
    if {![string match tie* $kind]} {
      continue
    }
    set ok 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]] > 0} {
        set ok 0
      }
      foreach load [$net getITerms] {
        set load_name [[$load getInst] getName]
        if {$load_name ne $name && (![dict exists $free $load_name] || [dict get $free $load_name] ne $prefix)} {
          set ok 0
        }
      }
    }
    if {$ok} {
      dict set free_ties $name $prefix
    }
  }
  return [dict merge $free $free_ties]
}
