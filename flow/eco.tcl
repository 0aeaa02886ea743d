# Timing ECO on the routed block

# Design, both corners
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE_DB)

# The session reads the functional constraints as at the fast corner: with both corners in one
# session the east outputs' hold budget would take the slow corner's lag at the fast one too.
set ::env(SIGNOFF_ROLE) fast
set ::clock_tree_built 1
read_sdc -mode func $::env(CONSTRAINTS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Shift mode beside the functional one, at both corners
set_mode shift
foreach corner {slow fast} {
  define_scene shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
}
set_mode func

# Parasitics at each corner
# The kit's rules are nominal, so the slow corner takes 1.12 and the fast corner 0.88 of their
# wire capacitance, the spread of the kit's other rule sets.
proc read_corner_parasitics {stem} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef ${stem}_nominal.spef
  foreach {corner scale} {slow 1.12 fast 0.88} {
    exec sed -e "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" ${stem}_nominal.spef > ${stem}_$corner.spef
    read_spef -corner $corner ${stem}_$corner.spef
    read_spef -corner shift_$corner ${stem}_$corner.spef
  }
  file delete ${stem}_nominal.spef
}
read_corner_parasitics $::env(RESULTS_DIR)/6_0_routed

# The port budgets take their reference registers and the east lag from the clock arrival, which
# the first read took from the tree without its wires. Both modes' constraints are therefore read
# (again) once the tree is extracted.
read_sdc -mode func $::env(CONSTRAINTS_SDC)
read_sdc -mode shift [file join [file dirname $::env(CONSTRAINTS_SDC)] shift.sdc]
set shift_scenes [get_scenes -modes shift]

# Worst slack, failing ends and their total of each mode and side
proc report_modes {stage} {
  puts "ECO $stage: [llength [[ord::get_db_block] getInsts]] instances"
  foreach mode {func shift} {
    foreach side {max min} {
      set worst {}
      set failing 0
      set total 0.0
      foreach path [find_timing_paths -scenes [get_scenes -modes $mode] -path_delay $side \
                      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
        set slack [get_property $path slack]
        incr failing
        set total [expr {$total + $slack}]
      }
      set path [lindex [find_timing_paths -scenes [get_scenes -modes $mode] -path_delay $side -sort_by_slack] 0]
      puts [format "ECO %s %s %s: worst %.3f ns, %d ends failing, %.3f ns in all" $stage $mode $side \
        [get_property $path slack] $failing $total]
    }
  }
  report_check_types -max_slew -max_capacitance -violators -digits 3
}
report_modes before

# Cells as routed, by name, to tell the new, resized and moved ones afterwards
set routed_cells [dict create]
foreach inst [$block getInsts] {
  dict set routed_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair
remove_fillers
global_route -start_incremental

# Clock pin slew
# Sign-off bounds the slew at register clock pins to 0.15 ns at the typical corner, far below the
# design-rule limit. The tree's balance buffers (sg13g2_buf_2) drive whole leaf clusters with up
# to 400 um of wire and reached 0.16 ns there. This session has no typical corner, and these slews
# are 1.6 times as long at the slow one, so each round moves the driver of every clock net whose
# registers see more than 0.2 ns there (0.125 ns typical) up one size.
set clock_slew_slow 0.200
set larger {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set clock_resized 0
for {set round 1} {$round <= 3} {incr round} {
  set drivers [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $clock_slew_slow} {
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      if {![llength $driver]} {
        continue
      }
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  if {![dict size $drivers]} {
    break
  }
  foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![dict exists $larger $master]} {
      utl::warn FLW 986 "ECO: clock driver $name ($master) has no larger size"
      continue
    }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell $name [dict get $larger $master]
    $inst setDoNotTouch $kept
    incr clock_resized
  }
  utl::info FLW 985 "ECO: clock round $round, [dict size $drivers] drivers over [format %.3f $clock_slew_slow] ns"
}
utl::info FLW 987 "ECO: $clock_resized clock drivers resized"

# Design rules at the slow corner, with a tenth of the slew limit kept for sign-off's extraction
repair_design -slew_margin 10

# Shift hold and removal at the reset pins
# In shift the tester drives the reset pins against every clock. They reach the synchronizers'
# first stages, and through the test muxes the domains' registers, about 2 ns before those
# clocks, while func bounds them only by an 8 ns max delay. Each round puts a delay cell right
# after every reset pin that still misses, so the pin's whole fan-out is delayed alike.
set reset_ports [get_ports {core_rst_n rx_rst0_n rx_rst1_n tx_rst0_n tx_rst1_n reg_rst_n}]
set shift_delays 0
for {set round 1} {$round <= 8} {incr round} {
  set late [dict create]
  foreach path [find_timing_paths -scenes $shift_scenes -path_delay min -from $reset_ports \
                  -slack_max $::env(HOLD_SLACK_MARGIN) -group_path_count 10000 -endpoint_path_count 1] {
    dict set late [get_full_name [get_property $path startpoint]] 1
  }
  if {![dict size $late]} {
    break
  }
  foreach port [dict keys $late] {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_full_name [get_nets -of_objects [get_ports $port]]] \
      -buffer_name shift_delay -net_name shift_delay
    incr shift_delays
  }
  utl::info FLW 983 "ECO: shift round $round, delay cells after [dict keys $late]"
}
utl::info FLW 984 "ECO: $shift_delays delay cells after the reset pins"

# scan_en against the shift clocks
# Shift mode holds scan_en at 1, but the tester moves it between shift and capture with the same
# timing as the reset pins, against every shift clock. The core_clk flops see their clock well after
# the port clocks' mean arrival (0.7 ns at the fast corner), so scan_en is delayed at its pin until
# every scan enable holds with the repair margin, which its 17 ns of setup slack easily allows.
set scan_enable_port [get_ports scan_en]
set scan_enable_net [[$block findBTerm scan_en] getNet]
$scan_enable_net setDoNotTouch 0
set_mode shift
unset_case_analysis $scan_enable_port
set scan_enable_delays 0
for {set round 1} {$round <= 8} {incr round} {
  set path [lindex [find_timing_paths -scenes $shift_scenes -path_delay min -from $scan_enable_port -sort_by_slack] 0]
  if {$path eq "" || [get_property $path slack] >= $::env(HOLD_SLACK_MARGIN)} {
    break
  }
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_full_name [get_nets -of_objects $scan_enable_port]] \
    -buffer_name scan_enable_delay -net_name scan_enable_delay
  incr scan_enable_delays
  utl::info FLW 980 "ECO: scan_en round $round, worst hold [format %.3f [get_property $path slack]] ns"
}
set_case_analysis 1 $scan_enable_port
set_mode func
utl::info FLW 979 "ECO: $scan_enable_delays delay cells after scan_en"

repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_pin_swap -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Hold ends that the repair left get a delay cell in front of the pin.
set stubborn [dict create]
foreach path [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 200 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[get_property $pin direction] eq "input"} {
    dict set stubborn [get_full_name $pin] $pin
  }
}
dict for {name pin} $stubborn {
  insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin -buffer_name eco_hold -net_name eco_hold
}
utl::info FLW 981 "ECO: delay cells in front of [dict size $stubborn] hold ends"

# Legalize only what the repair added or resized; every other cell stays where it was routed.
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed_cells $name] && [dict get $routed_cells $name] eq
      [list [[$inst getMaster] getName] [$inst getLocation]] && [$inst getPlacementStatus] ne "FIRM"} {
    if {[$inst isFixed]} {
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}

# Wires of every net on a changed cell are routed anew.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed_cells $name] && [dict get $routed_cells $name] eq
      [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 982 "ECO: [dict size $touched] nets routed anew"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Route, fill and supplies
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

read_corner_parasitics $::env(RESULTS_DIR)/6_0_eco
report_modes after

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
