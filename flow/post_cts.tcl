# Timing repair on the built tree

# Even out the builder's trees below the 64 taps, which it builds one at a time, where the
# router has a step for it
estimate_parasitics -placement
if {[info exists ::env(CLOCK_TREE_REPAIR_TCL)]} {
  source $::env(CLOCK_TREE_REPAIR_TCL)
}

# Early leaves
# Leaf nets of small taps and of the evened trees still reach their registers up to 0.9 ns before
# the latest ones. Each round puts a buffer in front of those more than 0.4 ns early, which leaves
# room for the spread that routing adds (about 0.1 ns).
set skew_aim 0.4
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  set arrivals {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    lappend arrivals [list $pin [get_property $pin arrival_max_rise]]
  }
  set latest [tcl::mathfunc::max {*}[lmap item $arrivals {lindex $item 1}]]
  set early [dict create]
  foreach item $arrivals {
    lassign $item pin arrival
    if {$arrival < $latest - $skew_aim} {
      dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  utl::info FLW 971 "Clock balance round $round: [dict size $early] early leaf nets below [format %.3f [expr {$latest - $skew_aim}]] ns"
  if {[dict size $early] == 0} {
    break
  }
  dict for {net pins} $early {
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pins -buffer_name clock_delay -net_name clock_delay
  }
}

# The repair sizes all cells for area and removes buffers, so the clock network is kept out of
# it to hold the balanced arrivals.
proc keep_clock_network {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_(buf|inv)_|lgcp} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    $inst setDoNotTouch 1
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        [$pin getNet] setDoNotTouch 1
        keep_clock_network [$pin getNet]
      }
    }
  }
}
set block [ord::get_db_block]
foreach clock {core_clk rx_clk0 rx_clk1 tx_clk0 tx_clk1 reg_clk} {
  keep_clock_network [[$block findBTerm $clock] getNet]
}

# Port budgets count from the mean clock arrival, which the constraints read from the tree.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)

# Hold into the SRAMs
# Their inputs came out up to 0.15 ns shorter of hold once routed and extracted than the repairs
# saw on placement and global routes, at the slow corner as well as the fast one (a 0.95 ns hold
# time there). So the repairs time them with that much more hold uncertainty at the SRAM clock
# pins, and the written stage constraints carry it on to global routing.
set_clock_uncertainty -hold 0.20 [get_pins */A_CLK]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
