# Abstract LEF of the routed block

read_db $::env(VIEWS_DB)

# Every routing layer in use is blocked whole over the die, so the top routes over the block on
# TopMetal2 only and joins the supplies on their TopMetal1 pins.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
