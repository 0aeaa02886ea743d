# Recovery and removal of every asynchronous reset pin, per clock domain, at one corner

set corner $::env(CHECK_CORNER)
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
read_spef $::env(CHECK_SPEF)

# Functional mode as sign-off reads it, with the built tree
unset -nocomplain ::env(LAYOUT_TEST_CONTROLS_FREE)
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

# Slacks above this mean the pin has no check
set untimed 1e20
set reset_ports $::env(CHECK_RESET_PORTS)

# Ports in the combinational fan-in of a pin, or nothing where a register or a constant feeds it
proc reset_sources {iterm} {
  set ports {}
  set pending [list $iterm]
  set visited 0
  while {[llength $pending] > 0 && [incr visited] < 256} {
    set net [[lindex $pending 0] getNet]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach candidate [$net getITerms] {
      if {![$candidate isOutputSignal]} {
        continue
      }
      set driver [$candidate getInst]
      if {[$driver findITerm CLK] ne "NULL" || [$driver findITerm GATE_N] ne "NULL"} {
        return ""
      }
      set inputs [lmap pin [$driver getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
      if {[llength $inputs] == 0} {
        return ""
      }
      lappend pending {*}$inputs
    }
  }
  return [lsort -unique $ports]
}

# Reset pins by the clock of their register
set domains {}
set raw 0
set raw_slack 1e30
set failures {}
foreach reset [get_pins -hierarchical */RESET_B] {
  set cell [get_cells -of_objects $reset]
  set clock_pin [get_pins -of_objects $cell -filter "direction == input && name == CLK"]
  set clocks {}
  if {[llength $clock_pin] > 0} {
    set clocks [get_property $clock_pin clocks]
  }
  set domain [expr {[llength $clocks] > 0 ? [join [lsort [get_property $clocks full_name]] +] : "none"}]
  set recovery [get_property $reset slack_max]
  set removal [get_property $reset slack_min]

  # A synchronizer stage cleared straight from a reset pin releases asynchronously by design, and its
  # bound is a maximum delay; every other reset pin needs both checks.
  if {$recovery > $untimed || $removal > $untimed} {
    set sources [reset_sources [sta::sta_to_db_pin $reset]]
    if {[llength $sources] > 0 && [llength [lmap port $sources {expr {$port in $reset_ports ? [continue] : $port}}]] == 0} {
      if {$recovery > $untimed} {
        lappend failures "[get_full_name $reset] ($domain) has no bound from the reset pins"
      }
      set raw_slack [expr {min($raw_slack, $recovery)}]
      incr raw
      continue
    }
    lappend failures "[get_full_name $reset] ($domain) has no recovery or removal check"
    continue
  }

  if {![dict exists $domains $domain]} {
    dict set domains $domain [list $recovery $removal 0]
  }
  lassign [dict get $domains $domain] worst_recovery worst_removal count
  dict set domains $domain [list [expr {min($worst_recovery, $recovery)}] [expr {min($worst_removal, $removal)}] \
    [incr count]]
}

# Table
puts [format "%-10s %-6s %14s %14s %10s" domain corner "recovery (ns)" "removal (ns)" endpoints]
foreach clock [get_clocks *] {
  set name [get_full_name $clock]
  if {![dict exists $domains $name]} {
    lappend failures "$name has no reset endpoints"
    puts [format "%-10s %-6s %14s %14s %10d" $name $corner - - 0]
  }
}
foreach domain [lsort [dict keys $domains]] {
  lassign [dict get $domains $domain] worst_recovery worst_removal count
  puts [format "%-10s %-6s %14.3f %14.3f %10d" $domain $corner $worst_recovery $worst_removal $count]
  if {$worst_recovery < 0.0} {
    lappend failures "$domain recovery slack $worst_recovery"
  }
  if {$worst_removal < 0.0} {
    lappend failures "$domain removal slack $worst_removal"
  }
}
puts [format "synchronizer stages cleared straight from the reset pins: %d, worst maximum delay slack %.3f ns" \
  $raw $raw_slack]
if {$raw_slack < 0.0} {
  lappend failures "synchronizer stages miss their maximum delay by [expr {-$raw_slack}] ns"
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  puts "RECOVERY REMOVAL FAIL $corner"
  exit 1
}
puts "RECOVERY REMOVAL PASS $corner"
exit 0
