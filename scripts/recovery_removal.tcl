# Recovery and removal of every asynchronous reset pin, per clock domain, in one mode at one corner

source [file join [file dirname [info script]] routed_session.tcl]

# Slacks above this mean the pin has no check
set untimed 1e20
set reset_ports [get_ports $::env(CHECK_RESET_PORTS)]
set failures {}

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

# Start of a path as a name: the port, or the register with the reset pins that clear it
proc path_start {path} {
  set pin [get_property $path startpoint]
  if {[get_property $pin is_port]} {
    return [get_full_name $pin]
  }
  set cell [get_cells -of_objects $pin]
  set resets [get_pins -quiet -of_objects $cell -filter "name == RESET_B || name == SET_B"]
  set sources {}
  foreach reset $resets {
    lappend sources {*}[reset_sources [sta::sta_to_db_pin $reset]]
  }
  set sources [lsort -unique $sources]
  return "[get_full_name $cell] ([expr {[llength $sources] ? [join $sources +] : {internal}}])"
}

# Synchronizer first stages
# A stage cleared straight from a reset pin releases asynchronously by design. The constraints bound
# it by a maximum delay and give it no hold relation, so it has no removal check.
set stages [dict create]
foreach path [find_timing_paths -from $reset_ports -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  if {![$path is_path_delay]} {
    continue
  }
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  set slack [get_property $path slack]
  set bound [expr {([$path data_required_time] + [$path margin]) * 1e9}]
  set source [get_full_name [get_property $path startpoint]]
  if {![dict exists $stages $name] || $slack < [lindex [dict get $stages $name] 2]} {
    set resets [join [reset_sources [sta::sta_to_db_pin $pin]] +]
    dict set stages $name [list $source $bound $slack [get_property $pin slack_min] $resets]
  }
}

# Reset pins by the clock of their register
set domains {}
set checked 0
set spare_flops 0
foreach reset [get_pins -hierarchical -quiet {*/RESET_B */SET_B}] {
  set name [get_full_name $reset]
  if {[dict exists $stages $name]} {
    continue
  }
  set cell [get_cells -of_objects $reset]
  if {[dict exists $spare_free [get_full_name $cell]]} {
    incr spare_flops
    continue
  }
  set clock_pin [get_pins -of_objects $cell -filter "direction == input && name == CLK"]
  set clocks {}
  if {[llength $clock_pin] > 0} {
    set clocks [get_property $clock_pin clocks]
  }
  set domain [expr {[llength $clocks] > 0 ? [join [lsort [get_property $clocks full_name]] +] : "none"}]
  set recovery [get_property $reset slack_max]
  set removal [get_property $reset slack_min]
  if {$recovery > $untimed || $removal > $untimed} {
    lappend failures "$name ($domain) has no recovery or removal check"
    continue
  }
  incr checked

  if {![dict exists $domains $domain]} {
    dict set domains $domain [list $recovery $reset $removal $reset 0]
  }
  lassign [dict get $domains $domain] worst_recovery recovery_pin worst_removal removal_pin count
  if {$recovery < $worst_recovery} {
    lassign [list $recovery $reset] worst_recovery recovery_pin
  }
  if {$removal < $worst_removal} {
    lassign [list $removal $reset] worst_removal removal_pin
  }
  dict set domains $domain [list $worst_recovery $recovery_pin $worst_removal $removal_pin [incr count]]
}

# Table
puts [format "%-10s %-5s %-7s %14s %14s %10s" domain mode corner "recovery (ns)" "removal (ns)" "reset pins"]
foreach clock [get_clocks *] {
  set name [get_full_name $clock]
  if {![dict exists $domains $name]} {
    lappend failures "$name has no reset endpoints"
    puts [format "%-10s %-5s %-7s %14s %14s %10d" $name $mode $corner - - 0]
  }
}
foreach domain [lsort [dict keys $domains]] {
  lassign [dict get $domains $domain] worst_recovery recovery_pin worst_removal removal_pin count
  puts [format "%-10s %-5s %-7s %14.3f %14.3f %10d" $domain $mode $corner $worst_recovery $worst_removal $count]
  if {$worst_recovery < 0.0} {
    lappend failures "$domain recovery slack $worst_recovery"
  }
  if {$worst_removal < 0.0} {
    lappend failures "$domain removal slack $worst_removal"
  }
}

# Worst ends and their resets
foreach domain [lsort [dict keys $domains]] {
  lassign [dict get $domains $domain] worst_recovery recovery_pin worst_removal removal_pin count
  foreach {check slack pin delay} [list recovery $worst_recovery $recovery_pin max removal $worst_removal $removal_pin min] {
    set path [lindex [find_timing_paths -to $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path eq ""} {
      lappend failures "$domain worst $check end [get_full_name $pin] has no path"
      continue
    }
    puts [format "worst %s %s %.3f at %s from %s" $check $domain $slack [get_full_name $pin] [path_start $path]]
  }
}

# Synchronizer stages
set stage_slack 1e30
foreach name [lsort [dict keys $stages]] {
  lassign [dict get $stages $name] source bound slack removal resets
  set stage_slack [expr {min($stage_slack, $slack)}]
  set removal [expr {$removal > $untimed ? "none" : [format %.3f $removal]}]
  puts [format "stage %s from %s of %s bound %.3f slack %.3f removal %s" $name $source $resets $bound $slack $removal]
}
if {[dict size $stages] > 0} {
  puts [format "synchronizer stages bounded from the reset pins: %d, worst maximum delay slack %.3f ns" \
    [dict size $stages] $stage_slack]
} else {
  puts "synchronizer stages bounded from the reset pins: 0"
}
if {$stage_slack < 0.0} {
  lappend failures "synchronizer stages miss their maximum delay by [format %.3f [expr {-$stage_slack}]] ns"
}
puts "reset pins checked: $checked"
puts "spare flops left out: $spare_flops free, their resets on their groups' tie nets"

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  puts "RECOVERY REMOVAL FAIL $mode $corner"
  exit 1
}
puts "RECOVERY REMOVAL PASS $mode $corner"
exit 0
