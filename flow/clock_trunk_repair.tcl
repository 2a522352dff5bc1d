# Clock trunks routed again on Metal4 and Metal5, on a routed block
#
# Sourced after a detailed route (the route stage's POST_DETAIL_ROUTE_TCL and the end of each
# ECO step), with the block loaded. The rule script counts the trunks that the detailed route
# took down to Metal2 or Metal3 more than 1 um from their pins: where a trunk's wires crossed
# those of another net, the router ripped it up and routed it again in the signal range, and the
# ECO's incremental route does the same where its cells go in. Here those trunks lose their
# wires, and the detailed router routes them again with the range narrowed to Metal4 and Metal5.
# All other nets are routed by then, so the router keeps their wires unless they take part in a
# violation. Environment: TRUNK_REPAIR_DIR (work folder), TRUNK_REPAIR_LOG (the rule script's
# log).
set block [ord::get_db_block]
set work $::env(TRUNK_REPAIR_DIR)
file mkdir $work
set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
set rules [file normalize [file join [file dirname [info script]] .. scripts manufacturing_rules.tcl]]
source [file join [file dirname [info script]] wire_copy.tcl]

write_db $work/before.odb
set names [trunk_places $openroad $rules $work/before.odb $::env(TRUNK_REPAIR_LOG)]
file delete $work/before.odb
set places 0
foreach count [dict values $names] {
    incr places $count
}
utl::info FLW 891 "$places clock-layer places on [dict size $names] trunks before the repair."

if {[dict size $names]} {
    # the rule script prints names as the database holds them
    set found 0
    foreach net [$block getNets] {
        if {[dict exists $names [$net getName]]} {
            incr found
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    if {$found != [dict size $names]} {
        utl::error FLW 892 "Only $found of [dict size $names] trunks named by the rule script are in the block."
    }
    set_routing_layers -signal Metal4-Metal5 -clock Metal4-Metal5
    set trunk_route_args {-droute_end_iter 64 -verbose 1}
    detailed_route {*}$trunk_route_args
    for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
        repair_antennas
        detailed_route {*}$trunk_route_args
    }
    # the flow's range again, as flow/fastroute.tcl sets it
    set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
    # Where the narrowed range left violations, the whole range mends them, and the rule script
    # counts what that puts back on Metal2 and Metal3.
    if {[detailed_route_num_drvs] > 0} {
        utl::warn FLW 893 "[detailed_route_num_drvs] violations with Metal4 and Metal5 alone; routing again in the whole range."
        detailed_route {*}$trunk_route_args
    }
}

# The antenna repair's diodes keep no padding
source [file join [file dirname [info script]] route_padding.tcl]
