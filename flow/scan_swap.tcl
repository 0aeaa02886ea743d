# Scan flop swap, run before the power grid

set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbp_1]

# Synchronizer and reset-release flops stay plain and out of the chains.
set chain_exclude {*sync_q* *meta_q* *release_q*}

set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
  utl::error FLW 921 "The netlist has no scan_en port"
}
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_dfrbpq?_[12]$} [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $chain_exclude {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr kept
    continue
  }

  # odb swaps a master only between cells with equal pins, so the flop is rebuilt under its own name.
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_en
  incr swapped
}

utl::info FLW 922 "Scan swap: $swapped flops to [$scan_master getName], $kept synchronizer flops kept"

# Test enable of the clock gates
# Synthesis ties the test enable of the gates that it infers low. It joins scan_en here, so that
# the flops behind every gate shift.
# A tie cell left with no load goes.
set gates_joined 0
set tied_nets [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set test_enable [$inst findITerm SCE]
  set tied [$test_enable getNet]
  if {$tied eq $scan_en} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_en
  if {$tied ne "NULL"} {
    dict set tied_nets [$tied getName] $tied
  }
  incr gates_joined
}
set ties_removed 0
dict for {name net} $tied_nets {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } else {
      lappend drivers [$iterm getInst]
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  foreach driver $drivers {
    if {[string match {sg13g2_tie*} [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      incr ties_removed
    }
  }
  odb::dbNet_destroy $net
}
utl::info FLW 923 "Clock gates: $gates_joined test enables joined to scan_en, $ties_removed tie cells left without load removed"
