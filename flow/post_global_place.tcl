# Hand placement after global placement: port registers, SRAM read registers and the core reset trees
set flow_dir [file dirname [info script]]
source [file join $flow_dir port_registers.tcl]
source [file join $flow_dir sram_registers.tcl]

# The first stitch followed the placer's spots for the registers moved above, which left chain
# links from one SRAM band to the next around the west column and overflowed global routing
# there, so the chains are stitched again where the registers now stand.
source [file join $flow_dir scan_stitch.tcl]
source [file join $flow_dir reset_tree.tcl]
