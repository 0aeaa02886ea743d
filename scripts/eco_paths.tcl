# Paths of the release 1.5 ECO at one corner and mode, with the slew at the fetch gates

source [file join [file dirname [info script]] routed_session.tcl]

# Worst setup and hold slack of the paths between two pin sets
proc path_slack {title from to} {
  set setup [find_timing_paths -from $from -to $to -path_delay max -sort_by_slack -group_path_count 1]
  set hold [find_timing_paths -from $from -to $to -path_delay min -sort_by_slack -group_path_count 1]
  if {[llength $setup] == 0 || [llength $hold] == 0} {
    puts "ECO PATHS FAIL: no path for $title"
    exit 1
  }
  set worst_setup [lindex $setup 0]
  set worst_hold [lindex $hold 0]
  set setup_slack [get_property $worst_setup slack]
  set hold_slack [get_property $worst_hold slack]
  puts [format "path %-34s setup %7.3f ns  hold %7.3f ns  setup end %s" $title $setup_slack $hold_slack \
    [get_full_name [get_property $worst_setup endpoint]]]
  return [expr {min($setup_slack, $hold_slack)}]
}

set enable_flops [get_cells {spare_07_06_flop spare_08_06_flop}]
set enable_pins [get_pins -of_objects $enable_flops -filter "direction == output"]
set enable_d [get_pins {spare_07_06_flop/D spare_08_06_flop/D}]
set fetch_d [get_pins {u_send_list.u_pointer0.fetching_q$_DFFE_PP0P_/D u_send_list.u_pointer1.fetching_q$_DFFE_PP0P_/D}]
set rdata_d [get_pins {u_host_regs.misc_rdata_q[6]$_DFFE_PP0P_/D u_host_regs.misc_rdata_q[7]$_DFFE_PP0P_/D}]

set worst [path_slack "CONTROL write into the enables" [all_registers] $enable_d]
set worst [expr {min($worst, [path_slack "enables into the fetch flags" $enable_flops $fetch_d])}]
set worst [expr {min($worst, [path_slack "enables into the read data" $enable_flops $rdata_d])}]

# Slew on the enable nets, at the buffers' and repeaters' inputs and at the fetch gates
set slew_limit 1.0
set worst_slew 0
foreach name {spare_07_06_buf/A spare_08_06_buf/A spare_06_07_buf/A spare_07_08_buf/A spare_06_09_mux2/A0 spare_06_09_o21ai/A2} {
  set slew [get_property [get_pins $name] slew_max]
  set worst_slew [expr {max($worst_slew, $slew)}]
  puts [format "slew %-22s %6.3f ns" $name $slew]
}

if {$worst < 0 || $worst_slew > $slew_limit} {
  puts [format "ECO PATHS FAIL %s %s: worst slack %.3f ns, worst slew %.3f ns" $mode $corner $worst $worst_slew]
  exit 1
}
puts [format "ECO PATHS PASS %s %s: worst slack %.3f ns, worst slew %.3f ns" $mode $corner $worst $worst_slew]
