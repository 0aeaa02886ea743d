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

# Clock gates
# Synthesis turns the load enables of core_clk registers into gates, up to 8 flops a gate cell; the
# layout copies them for groups of at most five flops. Left with their multiplexers: the other
# clocks' domains, the FIFOs, the SRAM wrappers' read registers, the registers at block pins, and
# the groups whose enable the power analysis (scripts/power_analysis.py) finds high in every cycle
# of the workload. The table's static fields already sit behind the entries' own gates.
set_clock_gating -cells sg13g2_slgcp_1 -max_bits 1024 -not_behind_gates -except {
    u_mii_rx0 u_mii_rx1 u_mii_tx0 u_mii_tx1 u_host_port
    u_rx_fifo0 u_rx_fifo1 u_tx_fifo0 u_tx_fifo1
    u_fb0 u_fb1 u_cons0 u_cons1 u_prov0 u_prov1 u_sched u_log0 u_log1
    u_time_base.app_* u_time_base.capture_pin_q* u_host_regs.host_irq*
    u_context_table.alarm_* u_port_rx0.idle_q* u_port_rx1.idle_q* u_time_base.fraction_q*
}
read_rtl -top valance_irt {*}$rtl_files

# Instantiated clock gates stay, also where an enable is constant
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]

# The constraints then take the reset pins and test controls as core_clk inputs, so that the
# registers' clears count as timed and their enables can become gates.
set ::env(SYNTHESIS_CLOCK_GATING) 1
read_sdc -read_dir /opt/signoff $sdc_file

file mkdir $out_dir
synthesize -stages $out_dir/stages -removed $out_dir/removed.txt
write_hints $out_dir/hints
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat $out_dir/valance_irt.v
