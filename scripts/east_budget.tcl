# The east ports against the neighbour's clock, in func at one corner

source [file join [file dirname [info script]] routed_session.tcl]

# Lag as the constraints took it
set mean [mean_clock_arrival core_clk $corner]
set neighbour [dict get $east_insertion $corner]
puts [format "lag core_clk %s: neighbour %.3f ns, own mean arrival %.3f ns, lag %.3f ns" \
  $corner $neighbour $mean $east_lag]
if {abs($east_lag - max(0.0, $neighbour - $mean)) > 1e-6} {
  puts "FAIL: the constraints' lag $east_lag is not the neighbour's $neighbour ns less the mean arrival"
  puts "EAST BUDGET FAIL $corner"
  exit 1
}

# Worst output hold and input setup of the east ports
set failed 0
foreach {group check ports} [list outputs hold $app_outputs inputs setup $app_inputs] {
  set worst 1e20
  set worst_port ""
  foreach port $ports {
    set name [get_full_name $port]
    set slack [get_property $port [expr {$check eq "hold" ? "slack_min" : "slack_max"}]]
    if {$slack >= 1e20} {
      puts "FAIL: $name has no $check check"
      incr failed
      continue
    }
    if {$slack < $worst} {
      set worst $slack
      set worst_port $name
    }
  }
  puts [format "east %s %-6s %s: %d ports, worst %.3f ns at %s" $group $check $corner [llength $ports] $worst $worst_port]
  if {$worst < 0} {
    incr failed
  }
}

if {$failed} {
  puts "EAST BUDGET FAIL $corner"
  exit 1
}
puts "EAST BUDGET PASS $corner"
