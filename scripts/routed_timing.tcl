# Setup and hold of a routed stage at one corner, in the functional mode

# The flow's run frees the test controls for its repairs; this report holds them, as sign-off does.
set corner $::env(TIMING_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(TIMING_DB)
read_spef $::env(TIMING_SPEF_STEM)_$corner.spef

unset -nocomplain ::env(LAYOUT_TEST_CONTROLS_FREE)
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)

# Summary
foreach check {max min} name {setup hold} {
  puts "TIMING $corner $name"
  report_worst_slack -$check -digits 3
  report_tns -$check -digits 3
  puts "failing endpoints: [sta::endpoint_violation_count $check]"
}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_checks -path_delay min -fields {slew cap fanout} -digits 3
