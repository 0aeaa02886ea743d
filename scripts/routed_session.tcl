# The routed block at one corner in one mode, with the built tree, as sign-off reads it

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
read_spef $::env(CHECK_SPEF)

unset -nocomplain ::env(LAYOUT_TEST_CONTROLS_FREE)
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

# Free spare cells, which hold their inputs on tie nets and so have nothing to time
source [file join [file dirname [info script]] spare_rule.tcl]
set spare_free [spare_free_cells [ord::get_db_block]]
