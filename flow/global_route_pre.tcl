# Before global routing
source [file join [file dirname [info script]] padding.tcl]

# Capacity for routing
# Placement and the tree see the tighter figures of fastroute.tcl. At these, five congestion
# iterations left 1,362 overflows at the channels' east mouths and over the banks, and the
# flow's 30 iterations did not converge. Metal2 at 0.5 and Metal3 at 0.3 gave 616 after five.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.15
