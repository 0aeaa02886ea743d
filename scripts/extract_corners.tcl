# Parasitics of a routed stage at each corner

# The kit's extraction rules are nominal only. The slow corner takes the largest and the fast
# corner the smallest wire capacitance of the kit's other rule sets, as sign-off does.
read_db $::env(TIMING_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set nominal $::env(TIMING_SPEF_STEM)_nominal.spef
write_spef $nominal

foreach {corner scale} {slow 1.12 fast 0.88} {
  exec sed -e "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" $nominal > $::env(TIMING_SPEF_STEM)_$corner.spef
}
file delete $nominal
