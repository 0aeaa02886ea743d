# Timing repair on the built tree

# Even out the trees below the taps, where the router has a step for it
estimate_parasitics -placement
if {[info exists ::env(CLOCK_TREE_REPAIR_TCL)]} {
  source $::env(CLOCK_TREE_REPAIR_TCL)
}

# Early leaves
# Leaves that reach their registers well before the latest ones are delayed, with room left for
# the spread that routing adds (about 0.1 ns). The early cluster buffers and gate copies of one
# branch share a single delay buffer in front of them, rather than one each.
proc clock_driver_input {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      foreach pin {A CLK} {
        set input [$driver findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          return $input
        }
      }
    }
  }
  return "NULL"
}

source [file join [file dirname [info script]] buffer_tree.tcl]
set skew_aim 0.4
set block [ord::get_db_block]
set delay_count 0
set balanced 0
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
    if {$arrival >= $latest - $skew_aim} {
      continue
    }
    set path [string map {\\ {}} [get_full_name $pin]]
    set separator [string last / $path]
    set inst [$block findInst [string range $path 0 [expr {$separator - 1}]]]
    set input [clock_driver_input [[$inst findITerm [string range $path [expr {$separator + 1}] end]] getNet]]
    if {$input eq "NULL"} {
      continue
    }
    set parent [[$input getNet] getName]
    if {![dict exists $early $parent] || $input ni [dict get $early $parent]} {
      dict lappend early $parent $input
    }
  }
  utl::info FLW 971 "Clock balance round $round: [dict size $early] branches with early leaves below [format %.3f [expr {$latest - $skew_aim}]] ns"
  if {[dict size $early] == 0} {
    set balanced 1
    break
  }
  # The delay cell grows with the drivers behind it, so that its own slew stays short.
  dict for {parent inputs} $early {
    set size [expr {[llength $inputs] <= 2 ? 2 : ([llength $inputs] <= 4 ? 4 : 8)}]
    set delay_master [[ord::get_db] findMaster sg13g2_buf_$size]
    clock_buffer $delay_master "clock_delay_$delay_count" $inputs [$block findNet $parent]
    incr delay_count
  }
  detailed_placement
}
if {!$balanced} {
  utl::error FLW 972 "Clock balance: leaves still arrive more than $skew_aim ns early after six rounds"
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

# Scan enable
# scan_en is constant in func and has 10 ns of the 40 ns shift period, so its tree gains nothing
# from the timing repair, which added 1,342 repeaters to it in release 1.2 (R22). Each of its
# buffers, from the pin down, takes the smallest size that keeps every pin it drives 0.25 ns
# inside the 1.0 ns transition limit, which leaves room for the routed wires, and the timing
# repair then leaves the tree alone.
proc scan_enable_buffers {net} {
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      continue
    }
    lappend buffers $inst
    set output [$inst findITerm X]
    if {[$output getNet] ne "NULL"} {
      lappend buffers {*}[scan_enable_buffers [$output getNet]]
    }
  }
  return $buffers
}

set scan_enable_net [[$block findBTerm scan_en] getNet]
set scan_enable_slew 0.75
set scan_enable_resized 0
set scan_enable_tree [scan_enable_buffers $scan_enable_net]
foreach inst $scan_enable_tree {
  set master [[$inst getMaster] getName]
  foreach size {1 2 4 8 16} {
    if {[[$inst getMaster] getName] ne "sg13g2_buf_$size"} {
      replace_cell [$inst getName] sg13g2_buf_$size
    }
    if {[worst_load_slew $inst] <= $scan_enable_slew} {
      break
    }
  }
  if {[[$inst getMaster] getName] ne $master} {
    incr scan_enable_resized
  }
}
$scan_enable_net setDoNotTouch 1
foreach inst $scan_enable_tree {
  $inst setDoNotTouch 1
  [[$inst findITerm X] getNet] setDoNotTouch 1
}
utl::info FLW 974 "scan_en: [llength $scan_enable_tree] buffers kept out of the timing repair, $scan_enable_resized resized"

# Hold into the SRAMs
# The macros need up to 1.38 ns of hold on A_ADDR at the slow corner. The repair here meets it at
# both corners with the usual 0.1 ns margin, and the repair stage after routing mends what the
# extracted wires still take away.
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
