# Timing ECO on the routed block

# Design, both corners
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE_DB)

# The east outputs' hold budget takes our early clock off at the slow corner only. With both
# corners in one session it would reach the fast one too, and the repair padded every app_time
# output for it, so the session reads the constraints as at the fast corner.
set ::env(SIGNOFF_ROLE) fast
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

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
  }
  file delete ${stem}_nominal.spef
}
read_corner_parasitics $::env(RESULTS_DIR)/6_0_routed

puts "ECO before: [llength [$block getInsts]] instances"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Cells as routed, by name, to tell the new, resized and moved ones afterwards
set routed_cells [dict create]
foreach inst [$block getInsts] {
  dict set routed_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair
remove_fillers
global_route -start_incremental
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
puts "ECO after: [llength [$block getInsts]] instances"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
