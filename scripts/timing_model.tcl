# Liberty model of the routed block at one corner, in the functional mode

# One corner a session, since a generated clock's latency mixes the corners when several are loaded.
set corner $::env(VIEWS_CORNER)
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

write_timing_model -library_name valance_irt_$::env(VIEWS_CORNER_NAME) -cell_name valance_irt $::env(VIEWS_LIB)
