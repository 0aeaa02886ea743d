# Setup and hold at the SRAM inputs and at every scan enable pin, in one mode at one corner

source [file join [file dirname [info script]] routed_session.tcl]

# Pin groups
# SRAM inputs are every input of a macro but its clock. Scan enables are the SCE pins of the scan
# flops and of the clock gates and their copies.
set untimed 1e20
set groups [dict create sram_inputs {} scan_enables {}]
set spare_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[dict exists $spare_free [$inst getName]]} {
    if {[$inst findITerm SCE] ne "NULL"} {
      incr spare_flops
    }
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$master getType] eq "BLOCK" && [$mterm getSigType] ne "CLOCK" && [$mterm getName] ne "A_CLK"} {
      dict lappend groups sram_inputs "[$inst getName]/[$mterm getName]"
    } elseif {[$mterm getName] eq "SCE"} {
      dict lappend groups scan_enables "[$inst getName]/[$mterm getName]"
    }
  }
}

puts "spare flops left out: $spare_flops free, their scan enables on their groups' tie nets"

# Slacks of each group; a pin that no path reaches counts as untimed. scan_en is held by case
# analysis in both modes, so in func its pins must all be untimed, and in shift it is released for
# them as the tester moves it between shift and capture, against every shift clock.
set failed 0
dict for {group names} $groups {
  if {$group eq "scan_enables" && $mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
  }
  set timed 0
  set constant 0
  set worst_setup $untimed
  set worst_hold $untimed
  set hold_failing 0
  set setup_failing 0
  foreach name $names {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} {
      puts "FAIL: $name is not found in the timer"
      incr failed
      continue
    }
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {$setup >= $untimed && $hold >= $untimed} {
      incr constant
      continue
    }
    incr timed
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold [expr {min($worst_hold, $hold)}]
    if {$setup < 0.0} {
      incr setup_failing
    }
    if {$hold < 0.0} {
      incr hold_failing
    }
  }
  if {$timed == 0} {
    puts [format "group %-13s %-5s %-4s pins %6d timed %6d untimed %6d" $group $mode $corner [llength $names] $timed $constant]
  } else {
    puts [format "group %-13s %-5s %-4s pins %6d timed %6d untimed %6d setup worst %7.3f failing %5d hold worst %7.3f failing %5d" \
      $group $mode $corner [llength $names] $timed $constant $worst_setup $setup_failing $worst_hold $hold_failing]
  }
  if {[llength $names] == 0 || $setup_failing > 0 || $hold_failing > 0} {
    incr failed
  }
  if {$group eq "scan_enables" && $mode eq "func" && $timed > 0} {
    puts "FAIL: $timed scan enable pins are timed in func, where scan_en is constant"
    incr failed
  }
  if {$group eq "scan_enables" && $mode eq "shift" && $constant > 0} {
    puts "FAIL: $constant scan enable pins are untimed in shift"
    incr failed
  }
}
if {$failed} {
  puts "PIN SLACK FAIL $mode $corner"
  exit 1
}
puts "PIN SLACK PASS $mode $corner"
