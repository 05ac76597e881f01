set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# capacity held back per layer
# metal2 and metal4 are the only vertical layers through the 20 um gaps
# between the srams of a row, and metal3 and metal5 the only horizontal ones
# through the 33 to 40 um pockets between the outer sram rows and the fifo
# banks. No cell pin lies in a gap, and in a pocket only the diodes of the
# fifo bank's pins beside it (see diodes.tcl), so the usual derating of 0.65
# on metal2 and 0.5 on metal3 bought nothing there and left 520 and then 3
# overflows along the sram rows and at the fifo banks. With 0.4 the copied
# datapath resets and the kit's current Liberty left 26 overflows at the
# corners of the south fifo bank and west of the column sram row.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.1
