# Pin regions: MII, clocks, resets and test south, host north, application east

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set halo_x $::env(SRAM_HALO_UM)
set halo_y $::env(SRAM_HALO_UM)

proc sram_box {wrapper} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [regexp "^${wrapper}\[./\]u_mem\$" [$inst getName]]} {
      set box [$inst getBBox]
      return [lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$v / double($dbu)}}]
    }
  }
  utl::error FLW 911 "No SRAM found in wrapper $wrapper"
}

# Port names that match any of the regular expressions
proc port_names {args} {
  set names {}
  foreach port [get_ports *] {
    set name [get_name $port]
    foreach pattern $args {
      if {[regexp "^(${pattern})\$" $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

proc pin_region {edge from to names} {
  set_io_pin_constraint -region [format "%s:%.2f-%.2f" $edge $from $to] -pin_names $names
}

# South edge between the frame buffers
# Port 0 sits west and port 1 east of core_clk, with the test pins outside them.
set south_from [expr {[lindex [sram_box u_fb0] 2] + $halo_x}]
set south_to   [expr {[lindex [sram_box u_fb1] 0] - $halo_x}]
set span  [expr {$south_to - $south_from}]
set mid   [expr {($south_from + $south_to) / 2.0}]
set quarter [expr {$span / 4.0}]

pin_region bottom [expr {$mid - 4}] [expr {$mid + 4}] [port_names core_clk]
pin_region bottom [expr {$mid + 8}] [expr {$mid + 24}] [port_names core_rst_n]
pin_region bottom [expr {$mid - $quarter}] [expr {$mid - 12}] \
  [port_names {rxd0.*} rx_dv0 rx_er0 rx_clk0 rx_rst0_n {txd0.*} tx_en0 tx_clk0 tx_rst0_n]
pin_region bottom [expr {$mid + 32}] [expr {$mid + $quarter}] \
  [port_names {rxd1.*} rx_dv1 rx_er1 rx_clk1 rx_rst1_n {txd1.*} tx_en1 tx_clk1 tx_rst1_n]
pin_region bottom $south_from [expr {$mid - $quarter - 10}] \
  [port_names test_mode {scan_(in|out)\[[0-7]\]}]
pin_region bottom [expr {$mid + $quarter + 10}] $south_to \
  [port_names scan_en {scan_(in|out)\[([89]|1[0-5])\]}]

# North edge between the schedule SRAM and the logs
set north_from [expr {[lindex [sram_box u_sched] 2] + $halo_x}]
set north_to   [expr {[lindex [sram_box u_log0] 0] - $halo_x}]
set north_mid  [expr {($north_from + $north_to) / 2.0}]
pin_region top [expr {$north_mid - 12}] [expr {$north_mid + 12}] [port_names reg_clk reg_rst_n]
pin_region top $north_from [expr {$north_mid - 16}] [port_names {host_addr.*} host_req host_we host_irq]
pin_region top [expr {$north_mid + 16}] $north_to [port_names {host_(wdata|rdata).*} host_ack]

# East edge between the south-east frame buffer and the logs
set east_from [expr {[lindex [sram_box u_fb1] 3] + $halo_y}]
set east_to   [expr {[lindex [sram_box u_log1] 1] - $halo_y}]
pin_region right $east_from $east_to [port_names {app_.*}]
