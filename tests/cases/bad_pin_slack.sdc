# Bad case for the pin slack check: the functional constraints, then 1.5 ns more hold uncertainty at
# the SRAM clock pins than any repair allowed for, so the SRAM inputs miss hold at both corners
source [file join [file dirname [info script]] ../../constraints/func.sdc]

set_clock_uncertainty -hold 1.5 [get_pins */A_CLK]
