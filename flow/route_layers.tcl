# Global routing layers and capacity

# Signals route on Metal2 to Metal5, with Metal1 for pin access. Clock nets
# that reach no register, the trunks and the upper levels of the tree, stay on
# Metal4 and Metal5.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# Capacity held back for detailed routing, most on Metal2. Cuts of 0.65 on
# Metal2 and 0.5 on Metal3 left 5,900 tracks of overflow in the gap between
# the lower schedule banks, which carries the compare channel's traffic to the
# south half, though every edge had free tracks. These cuts leave none, and
# detailed routing still converges in a few iterations.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05

# Test modes for the repairs after global routing
source [file join [file dirname [info script]] cts_modes.tcl]
