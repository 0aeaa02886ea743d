# Picture of the placed layout
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PLACED_DEF)
file mkdir [file dirname $::env(PLACED_IMAGE)]
save_image -resolution 2 $::env(PLACED_IMAGE)
