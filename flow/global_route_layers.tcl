# Global routing resources, set here rather than at the floorplan so that placement keeps its own

# Metal2 carries most pin access, so it keeps a reserve for the detailed router. Metal3 to Metal5
# keep none: the logic bands between the west SRAMs reach the rest of the block through channels
# 190 um tall, and a reserve of 0.5 on Metal3 and 0.15 above overflowed there by about 26,000
# tracks.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3-Metal5 0.0
set_routing_layers -signal Metal2-Metal5
