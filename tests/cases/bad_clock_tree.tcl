# Bad clock tree for scripts/clock_report.tcl, made from a good database after the clock tree
#
#   run through the flow's run target with GOOD_DB and BAD_DB set (make layout-bad-clock-tree)
#
# Twelve small buffers in series go in front of one reg_clk register, which puts reg_clk's skew
# over its limit.

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(GOOD_DB)
set block [ord::get_db_block]

# First register below the reg_clk pin, through the clock buffers
set nets [list [[$block findBTerm reg_clk] getNet]]
set register ""
while {$register eq "" && [llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst findITerm X] ne "NULL"} {
      lappend nets [[$inst findITerm X] getNet]
    } elseif {[$inst findITerm Y] ne "NULL"} {
      lappend nets [[$inst findITerm Y] getNet]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      set register $inst
      break
    }
  }
}

# The flow keeps the clock network out of its repairs.
[[$register findITerm CLK] getNet] setDoNotTouch 0
lassign [$register getLocation] x y
set dbu [$block getDbUnitsPerMicron]
for {set stage 0} {$stage < 12} {incr stage} {
  insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [get_pins [$register getName]/CLK] \
    -location [list [expr {$x / double($dbu) + 3.0 * $stage}] [expr {$y / double($dbu)}]] \
    -buffer_name late_clock -net_name late_clock
}

write_db $::env(BAD_DB)
