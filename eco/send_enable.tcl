# Release 1.5: send-list enables in CONTROL, wired from release 1.4's spare cells

# Release 1.4's routed database
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(ECO_SOURCE_DB)
set block [ord::get_db_block]

# Free spares by the connection rule
source $::env(ECO_PROJECT)/scripts/spare_rule.tcl
set spare_free [spare_free_cells $block]

# Every net whose pins change is routed again, and no other.
set changed_nets {}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "ECO: no net $name"
  }
  return $net
}

proc mark_changed {net} {
  global changed_nets
  if {$net ne "NULL" && [lsearch -exact $changed_nets $net] < 0} {
    lappend changed_nets $net
  }
}

# Puts a pin on a net, which is made when it does not exist yet. The pin's old net and the new one
# both count as changed.
proc connect {inst_name pin_name net_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "ECO: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "ECO: no pin $inst_name/$pin_name"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  mark_changed [$iterm getNet]
  mark_changed $net

  # Clock, reset and scan nets of the trees keep their do-not-touch mark after the change.
  set marked [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $net setDoNotTouch $marked
}

# Puts a spare flop into a scan chain behind a flop, ahead of the scan input that this flop drove
proc join_chain {flop previous} {
  set block [ord::get_db_block]
  set chain_net [[[$block findInst $previous] findITerm Q] getNet]
  set next {}
  foreach iterm [$chain_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend next [$iterm getInst]
    }
  }
  if {[llength $next] != 1} {
    error "ECO: $previous drives [llength $next] scan inputs"
  }
  set flop_net [[[$block findInst $flop] findITerm Q] getNet]
  connect $flop SCD [$chain_net getName]
  connect [[lindex $next 0] getName] SCD [$flop_net getName]
  puts "ECO: spare flop $flop joins the chain behind [string map {\\ {}} $previous],\
    ahead of [string map {\\ {}} [[lindex $next 0] getName]]"
}

# Spares of the fix. Each must still be free, and loses its do-not-touch mark.
set eco_cells {
  spare_07_06_flop spare_07_06_mux2 spare_07_06_buf spare_06_07_buf
  spare_08_06_flop spare_08_06_mux2 spare_08_06_buf spare_08_06_inv_a spare_08_06_a21oi
  spare_08_06_nand2_a spare_08_06_nand2_b spare_08_06_inv_b spare_07_08_buf
  spare_06_09_mux2 spare_06_09_o21ai spare_06_09_inv_a
}
foreach name $eco_cells {
  if {![dict exists $spare_free $name]} {
    error "ECO: $name is not a free spare"
  }
  [$block findInst $name] setDoNotTouch 0
}

# Tie nets that lose loads are routed again, and so are the fix's cells' other nets below.
foreach name $eco_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
}

# send0_enable, CONTROL bit 6, in spare_07_06 beside host_regs. The mux2 holds the bit outside a
# CONTROL write (_049359_ is that write's clock-gate enable, net9131 a copy of wdata_q[6]).
connect spare_07_06_flop CLK clock_tap_49_cluster_0_net
connect spare_07_06_flop RESET_B reset_tree_9_1_3_0_4_net
connect spare_07_06_flop SCE net14577
connect spare_07_06_flop D send0_enable_next
connect spare_07_06_flop Q {u_host_regs.control_q\[6\]}
connect spare_07_06_mux2 A0 {u_host_regs.control_q\[6\]}
connect spare_07_06_mux2 A1 net9131
connect spare_07_06_mux2 S _049359_
connect spare_07_06_mux2 X send0_enable_next

# Each flop joins the chain behind a flop of its own clock leaf.
join_chain spare_07_06_flop {u_time_base.fraction_q\[7\]$_DFFE_PP0P_}

# send1_enable, CONTROL bit 7, in spare_08_06 (net9678 is a copy of wdata_q[7])
connect spare_08_06_flop CLK clock_tap_51_cluster_0_net
connect spare_08_06_flop RESET_B reset_tree_9_1_4_0_0_net
connect spare_08_06_flop SCE net15655
connect spare_08_06_flop D send1_enable_next
connect spare_08_06_flop Q {u_host_regs.control_q\[7\]}
connect spare_08_06_mux2 A0 {u_host_regs.control_q\[7\]}
connect spare_08_06_mux2 A1 net9678
connect spare_08_06_mux2 S _049359_
connect spare_08_06_mux2 X send1_enable_next
join_chain spare_08_06_flop {u_context_table.g_quadrant\[2\].key\[40\]$_DFF_PP0_}

# Read-back into misc_rdata_q[6] and [7], both in spare_08_06 beside the read multiplexer's last
# gates. _049593_ and _049596_ are low when another register drives the bit, and _049432_ decodes
# the CONTROL address, so the patch pulls the same pin low for CONTROL with the bit set. The last
# gate applies the write's mask as before.
connect spare_08_06_nand2_a A _049432_
connect spare_08_06_nand2_a B {u_host_regs.control_q\[6\]}
connect spare_08_06_nand2_a Y rdata6_select_n
connect spare_08_06_nand2_b A _049593_
connect spare_08_06_nand2_b B rdata6_select_n
connect spare_08_06_nand2_b Y rdata6_terms
connect spare_08_06_inv_b A rdata6_terms
connect spare_08_06_inv_b Y rdata6_no_term
connect _103854_ A2 rdata6_no_term
connect spare_08_06_inv_a A _049596_
connect spare_08_06_inv_a Y rdata7_terms
connect spare_08_06_a21oi A1 _049432_
connect spare_08_06_a21oi A2 {u_host_regs.control_q\[7\]}
connect spare_08_06_a21oi B1 rdata7_terms
connect spare_08_06_a21oi Y rdata7_no_term
connect _103830_ A2 rdata7_no_term

# Each enable leaves its group through the group's buf and is repeated about half way to the send
# pointers. The flop alone would drive 380 to 570 um to the repeater at up to 0.91 ns of slew at
# the slow corner, against the 1.0 ns limit.
connect spare_07_06_buf A {u_host_regs.control_q\[6\]}
connect spare_07_06_buf X send0_enable_buffered
connect spare_06_07_buf A send0_enable_buffered
connect spare_06_07_buf X send0_enable_repeated
connect spare_08_06_buf A {u_host_regs.control_q\[7\]}
connect spare_08_06_buf X send1_enable_buffered
connect spare_07_08_buf A send1_enable_buffered
connect spare_07_08_buf X send1_enable_repeated

# Fetch flags in spare_06_09. The old next state is 1 at every cycle start, so the enable takes
# its place there and nowhere else (_010659_ is cycle_start inverted).
connect spare_06_09_mux2 A0 send0_enable_repeated
connect spare_06_09_mux2 A1 _041382_
connect spare_06_09_mux2 S _010659_
connect spare_06_09_mux2 X fetch0_next
connect {u_send_list.u_pointer0.fetching_q$_DFFE_PP0P_} D fetch0_next
connect spare_06_09_o21ai A1 _010659_
connect spare_06_09_o21ai A2 send1_enable_repeated
connect spare_06_09_o21ai B1 _034321_
connect spare_06_09_o21ai Y fetch1_next_n
connect spare_06_09_inv_a A fetch1_next_n
connect spare_06_09_inv_a Y fetch1_next
connect {u_send_list.u_pointer1.fetching_q$_DFFE_PP0P_} D fetch1_next

set changed_names [lsort [lmap net $changed_nets {$net getName}]]
puts "ECO: [llength $eco_cells] spare cells used, [llength $changed_nets] nets changed"
foreach name $changed_names {
  puts "ECO: changed net $name"
}

# Every other net keeps its wiring. Its shapes are copied onto the net as special wires, which
# the routers take as fixed, and its own wire is set aside until the changed nets are routed.
set shape [odb::dbShape]
set held_wires {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {[lsearch -exact $changed_nets $net] >= 0} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    continue
  }
  $net setSpecial
  lappend held_wires $net $wire
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  $wire detach
}
puts "ECO: [expr {[llength $held_wires] / 2}] nets held"

# Changed nets on Metal2 to Metal5, with the release's routing settings
source $::env(ECO_PROJECT)/flow/global_route_layers.tcl
global_route -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter 64 -verbose 1

# Held nets take their own wires back.
foreach {net wire} $held_wires {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
  if {$wire ne "NULL"} {
    $wire attach $net
  }
}

# A changed net without a complete route, or an antenna fault, stops the stage.
set open 0
foreach net $changed_nets {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    puts "ECO: net [$net getName] has no route"
    incr open
  }
}
if {$open > 0} {
  error "ECO: $open changed nets without a route"
}
set antenna_nets [check_antennas]
if {$antenna_nets > 0} {
  error "ECO: $antenna_nets nets break the antenna rules"
}

# The spares still free keep their mark.
foreach name [dict keys [spare_free_cells $block]] {
  set inst [$block findInst $name]
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SOURCE_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
