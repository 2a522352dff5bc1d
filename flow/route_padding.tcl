# Padding after the route stage's antenna repair
#
# Sourced after each detailed route with an antenna repair (the route stage, the trunk repair
# after each detailed route, each round of the trunk stage), with the block loaded and the
# padding of flow/padding.tcl set. repair_antennas places each diode by a search of its own that does not
# read the placement padding, and put some beside padded flops: 4 cells short of their padding
# after the route stage of the release run at f68c562 (run record "Release 1.0", section "Our
# scripts"), which only the ECO's legalisation moved. Here the cells short of their padding move
# in a legalisation in which every other cell is locked, as in the ECO, and the nets of the cells
# that moved are routed again. The detailed route afterwards is incremental: nets that take part
# in no violation keep their wires.
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set moving [short_of_padding $block $site_width]
utl::info FLW 906 "[dict size $moving] cells short of their padding after the antenna repair."

if {[dict size $moving]} {
    source [file join [file dirname [info script]] fastroute.tcl]
    global_route -start_incremental
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before $inst [$inst getLocation]
    }
    set short [legalise_with_padding $block $moving 907]
    if {$short} {
        utl::error FLW 908 "Cells short of their padding after four legalisation rounds."
    }
    set nets [dict create]
    set moved 0
    foreach inst [$block getInsts] {
        if {[dict get $before $inst] eq [$inst getLocation]} {
            continue
        }
        incr moved
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                dict set nets $net 1
            }
        }
    }
    foreach net [dict keys $nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    utl::info FLW 909 "$moved cells moved; [dict size $nets] of their nets routed again."
    global_route -end_incremental
    detailed_route -droute_end_iter 64 -verbose 1
    if {[detailed_route_num_drvs] > 0} {
        utl::error FLW 910 "[detailed_route_num_drvs] routing violations after the padding's route."
    }
    if {[check_antennas]} {
        utl::warn FLW 911 "Antenna violations after the padding's route; the trunk repair and the ECO route again."
    }
}
