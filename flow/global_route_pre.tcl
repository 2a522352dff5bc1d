# Before global routing
source [file join [file dirname [info script]] padding.tcl]

# Capacity for routing
# Placement and the tree see the tighter figures of fastroute.tcl. At these the flow's 30
# congestion iterations did not converge, with the overflow at the channels' east mouths and on
# a few clock nets over the banks. Metal2 at 0.5 and Metal3 at 0.3 left three overflows after
# 30 iterations, at the lower channel's mouth, and Metal4 and Metal5 at 0.1 clear them.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.1
