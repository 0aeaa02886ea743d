# Rows outside the SRAM keep-outs

lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Spare cell groups, fixed on the rows before global placement
source [file join [file dirname [info script]] spare_cells.tcl]
