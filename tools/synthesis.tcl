# Synthesis of valance_irt: gatesyn tools/synthesis.tcl OUT_DIR SDC RTL_FILES...
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Libraries, slow corner; the standard cells come first since they set the units
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $pdk/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $pdk/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# Wire estimate from the technology and cell views
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $pdk/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $pdk/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

# Cells the later steps add or swap in themselves
set_dont_use {
    sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn* sg13g2_einvn*
    sg13g2_antennanp sg13g2_fill* sg13g2_decap* sg13g2_dfrbp_2
}

# Registers keep their names and stored values
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set_reset_inputs {core_rst_n rx_rst0_n rx_rst1_n tx_rst0_n tx_rst1_n reg_rst_n}
set_thread_count 4
read_rtl -top valance_irt {*}$rtl_files

# Instantiated clock gates stay, also where an enable is constant
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]

read_sdc -read_dir /opt/signoff $sdc_file

file mkdir $out_dir
synthesize -stages $out_dir/stages -removed $out_dir/removed.txt
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat $out_dir/valance_irt.v
