# Fan-in cones of the changed registers in the new synthesized netlist
#
# The cone of a register's D pin runs back to the outputs of registers, clock gates and macros and
# to the block's ports. Its gates, its inner nets and the drivers at its edge are written as Tcl
# lists, which the ECO on the routed database reads.

source $::env(ECO_SCRIPTS)/changed_registers.tcl
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# New netlist
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog $::env(ECO_NETLIST)
link_design valance_irt
set block [ord::get_db_block]

proc is_edge {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master isBlock]}]
}

proc pin_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  return [$net getName]
}

# Changed registers
set registers {}
foreach inst [$block getInsts] {
  foreach pattern $eco_registers {
    if {[string match $pattern [$inst getName]]} {
      lappend registers $inst
      break
    }
  }
}
if {![llength $registers]} {
  utl::error FLW 990 "ECO cones: no register matches $eco_registers"
}

# Walk back from each D pin
set cells [dict create]
set edges [dict create]
set register_rows {}
foreach register $registers {
  set pins [dict create]
  foreach iterm [$register getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      dict set pins [[$iterm getMTerm] getName] [pin_net $iterm]
    }
  }
  lappend register_rows [list [$register getName] [[$register getMaster] getName] $pins]

  set pending [list [[$register findITerm D] getNet]]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1

    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      set ports [$net getBTerms]
      if {![llength $ports]} {
        utl::error FLW 991 "ECO cones: net [$net getName] has no driver"
      }
      dict set edges [$net getName] [list port [[lindex $ports 0] getName]]
      continue
    }
    set inst [$driver getInst]
    if {[is_edge $inst]} {
      dict set edges [$net getName] [list pin [$inst getName] [[$driver getMTerm] getName]]
      continue
    }
    if {[dict exists $cells [$inst getName]]} {
      continue
    }
    set pins [dict create]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set name [pin_net $iterm]
      dict set pins [[$iterm getMTerm] getName] $name
      if {$name ne "" && [$iterm isInputSignal]} {
        lappend pending [$iterm getNet]
      }
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] $pins]
  }
}

# Cone file
set out [open $::env(ECO_CONES) w]
puts $out "# Written by the ECO's cone step from [file tail $::env(ECO_NETLIST)]"
puts $out [list set cone_registers $register_rows]
puts $out [list set cone_cells $cells]
puts $out [list set cone_edges $edges]
close $out
utl::info FLW 992 "ECO cones: [llength $registers] registers, [dict size $cells] gates, [dict size $edges] edge nets"
