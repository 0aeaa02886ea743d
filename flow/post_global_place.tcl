# Hand placement after global placement: SRAM read registers and the core reset trees
set flow_dir [file dirname [info script]]
source [file join $flow_dir sram_registers.tcl]
source [file join $flow_dir reset_tree.tcl]
