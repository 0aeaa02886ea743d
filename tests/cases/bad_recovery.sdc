# Bad case for the recovery check: the functional constraints, then a faster core clock (negative
# recovery), a wide hold uncertainty (negative removal) and every path into tx_clk1 cut (no endpoints)
source [file join [file dirname [info script]] ../../constraints/func.sdc]

create_clock -name core_clk -period 1.0 [get_ports core_clk]
set_propagated_clock [get_clocks core_clk]
set_clock_uncertainty -hold 2.0 [all_clocks]
set_false_path -to [get_clocks tx_clk1]
