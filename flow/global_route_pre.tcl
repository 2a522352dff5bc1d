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

# Metal5 over the SRAMs' top and bottom edges
# Metal4 over an SRAM is the macro's own, so its Metal5 tracks are reached only at its ends, and
# each top and bottom edge lies on or just inside a reserved track, which cuts them off from the
# channel beside it. The global router still counted them in the gcell row across the edge. On
# the clean run at 39717f3 the detailed router, short of channel tracks in that row above bank 2,
# crossed the reserved track on Metal5 to reach them, a short with the track's blockage that 64
# iterations kept. They are blocked over the SRAM in that row, from the row's boundary to the
# edge (the router's gcells are 7.2 um, with the grid's origin at the die's).
set block [ord::get_db_block]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set gcell [expr {round(7.2 * [$block getDbUnitsPerMicron])}]
set edge_blocks 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set row_bottom [expr {[$box yMax] / $gcell * $gcell}]
    if {$row_bottom > [$box yMin] && $row_bottom < [$box yMax]} {
        odb::dbObstruction_create $block $metal5 [$box xMin] $row_bottom [$box xMax] [$box yMax]
        incr edge_blocks
    }
    set row_top [expr {([$box yMin] / $gcell + 1) * $gcell}]
    if {$row_top > [$box yMin] && $row_top < [$box yMax]} {
        odb::dbObstruction_create $block $metal5 [$box xMin] [$box yMin] [$box xMax] $row_top
        incr edge_blocks
    }
}
utl::info FLW 912 "Metal5 blocked over $edge_blocks SRAM edges in the gcell rows across them."
