# One mode's SDC view read on the netlist view at the slow corner: a silent read, the six clocks and a clean check_setup

set mode $::env(VIEWS_MODE)
set sdc $::env(VIEWS_SDC)
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design valance_irt

# Test controls held and the east budget at the slow corner, as sign-off reads the mode. The view
# itself must say that the tree is built.
unset -nocomplain ::env(LAYOUT_TEST_CONTROLS_FREE)
set ::env(SIGNOFF_ROLE) slow

# Read
# A get_ports, get_pins or get_cells that matches nothing only warns, so any message fails the read.
set failed 0
sta::redirect_string_begin
set status [catch {read_sdc $sdc} error]
set messages [sta::redirect_string_end]
if {$status} {
  append messages \n$error
}
set messages [string trim $messages]
set lines [expr {$messages eq "" ? {} : [split $messages \n]}]
puts "read: [file tail $sdc], [llength $lines] lines of messages"
foreach line [lrange $lines 0 9] {
  puts "read: $line"
}
if {[llength $lines]} {
  set failed 1
}

# Clocks
set periods [dict get {
  func {core_clk 8.0 reg_clk 20.0 rx_clk0 40.0 rx_clk1 40.0 tx_clk0 40.0 tx_clk1 40.0}
  shift {core_clk 40.0 reg_clk 40.0 rx_clk0 40.0 rx_clk1 40.0 tx_clk0 40.0 tx_clk1 40.0}
} $mode]
set found {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sources [lmap pin [get_property $clock sources] { get_full_name $pin }]
  dict set found $name [get_property $clock period]
  if {$sources ne [list $name] || ![get_property $clock is_propagated]} {
    puts "clock $name: sources $sources, propagated [get_property $clock is_propagated]"
    set failed 1
  }
}
puts "clocks: [dict map {name period} $found { format %.1f $period }]"
if {[lsort [dict keys $found]] ne [lsort [dict keys $periods]]} {
  puts "clocks: expected [dict keys $periods]"
  set failed 1
} else {
  dict for {name period} $periods {
    if {abs([dict get $found $name] - $period) > 1e-6} {
      puts "clock $name: period [dict get $found $name], expected $period"
      set failed 1
    }
  }
}

# Setup checks
# Expected in func only: the six reset pins are asynchronous and have no input delay, and host_irq
# is a level with no output delay. Both are bounded by set_max_delay instead. The five first
# stages that sample a reset pin as a level are timed by that maximum delay alone, which
# check_setup does not count, since the pins carry no clock.
set expected [dict get {
  func {
    set_input_delay {core_rst_n reg_rst_n rx_rst0_n rx_rst1_n tx_rst0_n tx_rst1_n}
    set_output_delay {host_irq}
    unconstrained {u_reg_clear_sync.meta_q*/D u_rx0_clear_sync.meta_q*/D u_rx1_clear_sync.meta_q*/D
      u_tx0_clear_sync.meta_q*/D u_tx1_clear_sync.meta_q*/D}
  }
  shift {}
} $mode]
sta::redirect_string_begin
set status [catch {check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock \
  -unconstrained_endpoints -loops -generated_clocks} error]
set report [sta::redirect_string_end]
if {$status} {
  puts "check_setup: $error"
  set failed 1
}
set items {}
set kind {}
foreach line [split $report \n] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> kind]} {
    regexp {set_input_delay|set_output_delay|unconstrained} $kind kind
    dict set items $kind {}
  } elseif {$kind ne "" && [regexp {^\s+(\S+)$} $line -> item]} {
    dict lappend items $kind $item
  } else {
    puts "check_setup: cannot read: $line"
    set failed 1
  }
}
# A free spare flop has its clock on its group's tie net, so its clock pin is unclocked. It is
# known by its connections: every input on a tie cell of its own group and no output loaded.
proc free_spare_flop {pin_name} {
  if {![regexp {^(spare_\d\d_(?:\d\d|w\d))_flop/CLK$} $pin_name -> group]} {
    return 0
  }
  set cell [get_cells ${group}_flop]
  foreach pin [get_pins -of_objects $cell] {
    set net [get_nets -quiet -of_objects $pin]
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
      if {$net eq ""} {
        return 0
      }
      set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $drivers] != 1 || ![regexp "^${group}_tie(lo|hi)_\[ab\]/" [get_full_name [lindex $drivers 0]]]} {
        return 0
      }
    } elseif {$direction eq "output" && $net ne ""} {
      if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] ||
          [llength [get_ports -quiet -of_objects $net]]} {
        return 0
      }
    }
  }
  return 1
}

set unexpected {}
set spare_flops 0
dict for {kind names} $items {
  if {[string match unclocked* $kind]} {
    set kept {}
    foreach name $names {
      if {[free_spare_flop $name]} {
        incr spare_flops
      } else {
        lappend kept $name
      }
    }
    set names $kept
  }
  set patterns [expr {[dict exists $expected $kind] ? [dict get $expected $kind] : {}}]
  foreach name $names {
    set hits [lmap pattern $patterns { expr {[string match $pattern $name] ? $pattern : [continue]} }]
    if {![llength $hits]} {
      lappend unexpected "$kind $name"
    }
  }
}
dict for {kind patterns} $expected {
  set names [expr {[dict exists $items $kind] ? [dict get $items $kind] : {}}]
  foreach pattern $patterns {
    if {[llength [lmap name $names { expr {[string match $pattern $name] ? $name : [continue]} }]] != 1} {
      lappend unexpected "$kind $pattern not reported once"
    }
  }
}
# Each accepted first stage must still have its maximum delay
if {[dict exists $items unconstrained]} {
  foreach name [dict get $items unconstrained] {
    set path [lindex [find_timing_paths -to [get_pins $name] -path_delay max] 0]
    if {$path eq "" || ![$path is_path_delay]} {
      lappend unexpected "unconstrained $name without a maximum delay"
    }
  }
}
puts "check_setup: [llength [concat {*}[dict values $items]]] items in [dict size $items] kinds, [llength $unexpected] unexpected"
puts "spare flops left out: $spare_flops free, their clocks on their groups' tie nets"
dict for {kind names} $items {
  puts "check_setup $kind: [join [lrange $names 0 5]][expr {[llength $names] > 6 ? " and [expr {[llength $names] - 6}] more" : ""}]"
}
foreach item [lrange $unexpected 0 9] {
  puts "unexpected: $item"
}
if {[llength $unexpected]} {
  set failed 1
}

puts "SDC [expr {$failed ? "FAIL" : "PASS"}] $mode"
exit $failed
