# Clock insertion and skew per domain and core reset tree insertion, at the slow corner
# (run through the flow's run target, which exports the flow's settings; CLOCK_REPORT_DB names the
# layout, CLOCK_REPORT_SDC its constraints and CLOCK_REPORT_SPEF, where it exists, its parasitics)

# Targets
set insertion_limit 2.7
set skew_limit      0.6

set failures 0
proc result {name ok detail} {
  puts [format "%-28s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
  if {!$ok} {
    incr ::failures
  }
}

# Slow corner alone, as sign-off times it
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
if {[file extension $::env(CLOCK_REPORT_DB)] eq ".def"} {
  read_def $::env(CLOCK_REPORT_DB)
} else {
  read_db $::env(CLOCK_REPORT_DB)
}

# Functional mode with the built tree
unset -nocomplain ::env(LAYOUT_TEST_CONTROLS_FREE)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Extracted parasitics of a routed layout, else the placement estimate
if {[info exists ::env(CLOCK_REPORT_SPEF)] && [file exists $::env(CLOCK_REPORT_SPEF)]} {
  read_spef $::env(CLOCK_REPORT_SPEF)
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

proc late_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# Insertion and skew per clock, over every register and macro clock pin
puts [format "%-10s %6s %9s %9s %9s %8s" clock sinks insertion min_arr max_arr skew]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [late_arrival $pin]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    result "clock $name" 0 "no clock pin has an arrival"
    continue
  }
  set latest [tcl::mathfunc::max {*}$arrivals]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set skew [expr {$latest - $earliest}]
  puts [format "%-10s %6d %9.3f %9.3f %9.3f %8.3f" $name [llength $arrivals] $latest $earliest $latest $skew]
  result "insertion $name" [expr {$latest <= $insertion_limit}] [format "%.3f ns, limit %.1f" $latest $insertion_limit]
  result "skew $name" [expr {$skew <= $skew_limit}] [format "%.3f ns, limit %.1f" $skew $skew_limit]
}

# core_clk gated and plain sinks apart, and the count of gates
proc leaf_driver {pin} {
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    return [get_property [get_cells -of_objects $driver] ref_name]
  }
  return ""
}
set kinds [dict create gated {} plain {}]
foreach pin [all_registers -clock core_clk -clock_pins] {
  set arrival [late_arrival $pin]
  if {![string is double -strict $arrival] || abs($arrival) >= 1e6} {
    continue
  }
  dict lappend kinds [expr {[string match {*lgcp*} [leaf_driver $pin]] ? "gated" : "plain"}] $arrival
}
puts [format "\n%-10s %6s %9s %9s" core_clk sinks min_arr max_arr]
dict for {kind arrivals} $kinds {
  if {[llength $arrivals] == 0} {
    result "core_clk $kind sinks" 0 "none found"
    continue
  }
  puts [format "%-10s %6d %9.3f %9.3f" $kind [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

set gates [get_cells -filter "ref_name =~ *lgcp*" *]
puts "clock gates and copies: [llength $gates]; their slew at the typical corner is make gate-slew's"

# SRAM clock pins against their read registers
puts [format "\n%-10s %9s %11s %11s" sram a_clk reg_min reg_max]
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getType] ne "BLOCK"} {
    continue
  }
  set clock_pin [get_pins [$macro getName]/A_CLK]
  set register_arrivals {}
  foreach output [$macro getITerms] {
    if {![string match {A_DOUT*} [[$output getMTerm] getName]] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      set flop [$load getInst]
      if {$flop ne $macro && [$flop findITerm CLK] ne "NULL"} {
        lappend register_arrivals [late_arrival [get_pins [$flop getName]/CLK]]
      }
    }
  }
  set macro_arrival [late_arrival $clock_pin]
  if {[llength $register_arrivals] == 0} {
    result "sram [$macro getName]" 0 "no read registers found"
    continue
  }
  puts [format "%-10s %9.3f %11.3f %11.3f" [lindex [split [$macro getName] ./] 0] $macro_arrival \
    [tcl::mathfunc::min {*}$register_arrivals] [tcl::mathfunc::max {*}$register_arrivals]]
}

# Core reset trees, from each release flop's output to the reset pins of its group
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set inputs 0
    set output "NULL"
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        incr inputs
      } elseif {[$pin isOutputSignal]} {
        set output $pin
      }
    }
    if {$inputs == 1 && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend sinks {*}[tree_sinks [$output getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

puts [format "\n%-26s %6s %10s %10s" release sinks insertion recovery]
set release_names {}
foreach inst [$block getInsts] {
  if {[string match {u_core_reset.release_q*} [$inst getName]]} {
    lappend release_names [$inst getName]
  }
}
if {[llength $release_names] == 0} {
  result "reset trees" 0 "no release flops of u_core_reset"
}
foreach name [lsort -dictionary $release_names] {
  set release [$block findInst $name]
  set start [late_arrival [get_pins $name/Q]]
  # Past the test bypass mux, which has three inputs, to the group's reset net
  set bypass_output "NULL"
  foreach iterm [[[$release findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      foreach pin [[$iterm getInst] getITerms] {
        if {[$pin isOutputSignal]} {
          set bypass_output $pin
        }
      }
    }
  }
  if {$bypass_output eq "NULL"} {
    result "reset tree $name" 0 "no bypass mux"
    continue
  }
  set latest $start
  set worst_slack ""
  set sinks [tree_sinks [$bypass_output getNet]]
  foreach sink $sinks {
    set pin [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]]
    set arrival [late_arrival $pin]
    if {[string is double -strict $arrival] && $arrival > $latest} {
      set latest $arrival
    }
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && ($worst_slack eq "" || $slack < $worst_slack)} {
      set worst_slack $slack
    }
  }
  set insertion [expr {$latest - $start}]
  puts [format "%-26s %6d %10.3f %10s" $name [llength $sinks] $insertion $worst_slack]
  result "reset tree $name" [expr {$insertion <= $insertion_limit}] [format "%.3f ns, limit %.1f" $insertion $insertion_limit]
}

puts "\n$failures failed"
if {$failures > 0} {
  exit 1
}
