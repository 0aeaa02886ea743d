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
