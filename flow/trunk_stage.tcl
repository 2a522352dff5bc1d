# Trunk stage: clock trunks routed again on Metal4 and Metal5, after the ECO
#
# The route stage and each ECO step end with flow/clock_trunk_repair.tcl, which narrows the
# layer range in the flow's own session; the narrowed range did not reach the detailed router
# there, and the ECO's incremental routes take more trunks down to Metal2 and Metal3 (152 places
# on the release run's ECO database). This stage works on the routed database after the ECO, in
# rounds. Each round counts the places with the rule script, routes the trunks that it names
# in a second OpenROAD on a copy of the block, in which every other net's wires near them are
# obstructions and the nets themselves are gone, with the range narrowed to Metal4 and Metal5,
# and copies their wires into the block. Signal nets whose wires come within spacing of the
# copied trunks lose theirs, and a detailed route in the flow's range routes them again and mends
# what the copied wires still take part in; that may rip up trunks and route them again in the
# whole range, so the next round takes those. The rounds end when the rule counts no place, or
# after TRUNK_ROUNDS rounds. A round may gain nothing and the next one still close the rule: on
# the release build the rounds counted 152, 3 and 5 places, and one more round on that database
# counted 0 after it.
#
# Environment: TRUNK_IN, TRUNK_OUT, TRUNK_DIR (work folder and logs), TRUNK_ROUNDS, FILL_CELLS,
# NUM_CORES; in the copy, TRUNK_COPY_NAMES, TRUNK_COPY_WIRES and TRUNK_COPY_GUIDES.
source [file join [file dirname [info script]] wire_copy.tcl]

# Windows round trunks: each trunk's pins and route guides, 10 um round
proc trunk_stage_windows {block nets} {
    set margin [expr {10 * [$block getDbUnitsPerMicron]}]
    set windows {}
    foreach net $nets {
        set boxes [lmap guide [$net getGuides] {$guide getBox}]
        foreach iterm [$net getITerms] {
            lappend boxes [$iterm getBBox]
        }
        foreach bterm [$net getBTerms] {
            lappend boxes [$bterm getBBox]
        }
        lappend windows [list \
            [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - $margin}] \
            [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - $margin}] \
            [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] + $margin}] \
            [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + $margin}]]
    }
    return $windows
}

if {[info exists ::env(TRUNK_COPY_NAMES)]} {
    # The copy, loaded with -db
    set block [ord::get_db_block]
    set names [open $::env(TRUNK_COPY_NAMES)]
    set trunks {}
    foreach name [split [string trimright [read $names] "\n"] "\n"] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            utl::error FLW 895 "Trunk $name is not in the copy."
        }
        dict set trunks $name $net
    }
    close $names
    set windows [trunk_stage_windows $block [dict values $trunks]]
    dict for {name net} $trunks {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    # Other nets' wires within 1.5 um of a trunk's pins are left out of the obstructions. As
    # obstructions they blocked the via stack up to Metal4 at some pins (shorts on Metal3 at two
    # buffer inputs of an ECO split net, in every round on a copy of the 6530846 ECO database), and
    # the block's route then took that trunk down again; left out, the nets give way in the block.
    set margin [expr {3 * [$block getDbUnitsPerMicron] / 2}]
    set clear {}
    dict for {name net} $trunks {
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend clear [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
    }
    set obstructions 0
    set removed 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $trunks [$net getName]]} {
            continue
        }
        incr obstructions [wire_copy_obstruct $block $net $windows $clear]
        odb::dbNet_destroy $net
        incr removed
    }
    utl::info FLW 896 "$obstructions obstructions from the wires of $removed other nets round [dict size $trunks] trunks."
    set_routing_layers -signal Metal4-Metal5 -clock Metal4-Metal5
    # New route guides on Metal4 and Metal5, with stacks down to the pins: the detailed route
    # follows them here, and in the block the trunks take them along, so that where the block's
    # route rips a trunk up it routes it again along them
    set_global_routing_layer_adjustment Metal4-Metal5 0.1
    global_route -allow_congestion -verbose
    set handle [open $::env(TRUNK_COPY_GUIDES) w]
    dict for {name net} $trunks {
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [[$guide getLayer] getName] [[$guide getViaLayer] getName] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] \
                [$guide isConnectedToTerm]]
        }
        puts $handle [list $name $guides]
    }
    close $handle
    # On the release run's ECO database the violations levelled out after six iterations (35 of
    # 492, where a trunk's via stack meets another net's wire); the block's route mends the rest.
    detailed_route -droute_end_iter 6 -verbose 1
    utl::info FLW 897 "[detailed_route_num_drvs] violations after the trunks' route on the copy."
    wire_copy_write [dict values $trunks] $::env(TRUNK_COPY_WIRES)
    exit
}


# Signal nets with a terminal that their wires do not reach
proc trunk_stage_open {block} {
    set open {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} ||
            [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        set left [wire_copy_unconnected $net]
        if {[llength $left]} {
            lappend open $net
            utl::info FLW 903 "[$net getName] does not reach [join $left {, }]."
        }
    }
    return $open
}

set script [file normalize [info script]]
set rules [file normalize [file join [file dirname $script] .. scripts manufacturing_rules.tcl]]
set work $::env(TRUNK_DIR)
file mkdir $work
set threads $::env(NUM_CORES)

read_db $::env(TRUNK_IN)
set block [ord::get_db_block]
source [file join [file dirname $script] fastroute.tcl]
# the antenna repair legalises its diodes, with the padding of the rule
source [file join [file dirname $script] padding.tcl]
remove_fillers
# The tree builder's rule of double spacing is off every net from the route stage on
# (flow/detail_route_pre.tcl): a detailed route in a session of its own read the release run's
# ECO database against it and ripped up trunks at 203 Metal1 spacing violations beside the rails.

# A round that leaves exactly the places of the round before gains nothing, and the rounds stop:
# on the clean run at 64743d2 the route stage's rounds 2 and 3 left the same 43 places on 7 trunks.
set route_args {-droute_end_iter 64 -verbose 1}
set previous {}
for {set round 1} {1} {incr round} {
    write_db $work/round$round.odb
    set names [trunk_places openroad $rules $work/round$round.odb $work/round$round.rules.log]
    set places [tcl::mathop::+ 0 {*}[dict values $names]]
    utl::info FLW 891 "Round $round: $places clock-layer places on [dict size $names] trunks."
    set found [lsort -stride 2 -index 0 $names]
    set stuck [expr {$round > 1 && $found eq $previous}]
    set previous $found
    if {$places == 0 || $round > $::env(TRUNK_ROUNDS) || $stuck} {
        file delete $work/round$round.odb
        if {$stuck && $places} {
            utl::warn FLW 913 "Round [expr {$round - 1}] left the places of the round before it."
        }
        if {$places} {
            utl::warn FLW 905 "$places clock-layer places left after [expr {$round - 1}] rounds."
        }
        break
    }
    set handle [open $work/round$round.trunks.txt w]
    puts $handle [join [dict keys $names] "\n"]
    close $handle
    exec env TRUNK_COPY_NAMES=$work/round$round.trunks.txt TRUNK_COPY_WIRES=$work/round$round.wires.tcl \
        TRUNK_COPY_GUIDES=$work/round$round.guides.tcl \
        openroad -no_splash -threads $threads -exit -db $work/round$round.odb $script \
        > $work/round$round.copy.log 2>@1
    file delete $work/round$round.odb
    set copied [wire_copy_read $block $work/round$round.wires.tcl]
    set tech [ord::get_db_tech]
    set handle [open $work/round$round.guides.tcl]
    while {[gets $handle line] >= 0} {
        lassign $line name guides
        set net [$block findNet $name]
        $net clearGuides
        foreach guide $guides {
            lassign $guide layer via_layer x0 y0 x1 y1 congested jumper term
            set box [odb::Rect]
            $box init $x0 $y0 $x1 $y1
            set made [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] $box $congested]
            $made setIsJumper $jumper
            $made setIsConnectedToTerm $term
        }
    }
    close $handle
    utl::info FLW 898 "Round $round: [llength $copied] of [dict size $names] trunks routed on Metal4 and Metal5 on the copy and copied in."
    # Signal nets whose wires come within 0.3 um of the copied trunks on one layer give way:
    # they lose their wires and the detailed route routes them again around the trunks. Clock
    # nets keep theirs. The detailed route in the flow's range then mends what is left.
    set copied_nets [lmap name $copied {$block findNet $name}]
    set neighbours [wire_copy_neighbours $block $copied_nets [trunk_stage_windows $block $copied_nets] \
        [expr {[$block getDbUnitsPerMicron] * 3 / 10}]]
    set yielded 0
    foreach net $neighbours {
        if {[$net getSigType] ne "CLOCK"} {
            odb::dbWire_destroy [$net getWire]
            incr yielded
        }
    }
    utl::info FLW 900 "Round $round: $yielded signal nets near the copied trunks routed again."
    detailed_route {*}$route_args
    for {set antenna 0} {$antenna < 3 && [check_antennas]} {incr antenna} {
        repair_antennas
        detailed_route {*}$route_args
    }
    # the antenna repair's diodes keep no padding
    source [file join [file dirname $script] route_padding.tcl]
    if {[detailed_route_num_drvs] > 0} {
        utl::error FLW 899 "Round $round: [detailed_route_num_drvs] routing violations left."
    }
    # Every terminal of every signal net is still reached; a net that lost one is routed afresh
    set open [trunk_stage_open $block]
    if {[llength $open]} {
        utl::warn FLW 901 "Round $round: [llength $open] nets lost a terminal ([join [lmap net [lrange $open 0 9] {$net getName}] {, }]); routing them afresh."
        foreach net $open {
            odb::dbWire_destroy [$net getWire]
        }
        detailed_route {*}$route_args
        set open [trunk_stage_open $block]
        if {[llength $open] || [detailed_route_num_drvs] > 0} {
            utl::error FLW 902 "Round $round: [llength $open] nets without a terminal and [detailed_route_num_drvs] violations after routing them afresh."
        }
    }
}
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(TRUNK_OUT)
