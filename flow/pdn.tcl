# Power grid: Metal1 rails, Metal5 stripes across the SRAMs, TopMetal1 stripes as the block's pins

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# The rails reach TopMetal1 through via stacks at every crossing. Metal5 stripes in the core would
# run along the rails and block those stacks, so Metal5 carries supply only over the SRAMs.
# At 100.8 um the static drop is about 0.3 mV with the TopMetal1 pins fed along their length and
# about 15 mV with them fed at the die edges alone, against 32 mV (3% of 1.08 V).
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 100.8 -offset 25.2 -spacing 46.4
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# Their supply pins run upright on Metal4 over the whole macro, so Metal5 stripes take them to
# the TopMetal1 stripes above. Every 37.8 um gives at least three stripes of each net on a log.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    lappend sram_masters [$master getName]
  }
}
define_pdn_grid -name sram -macro -cells [lsort -unique $sram_masters] -voltage_domains CORE \
  -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.4 -pitch 37.8 -offset 9.45 -spacing 16.5
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
