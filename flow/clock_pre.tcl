# Clock tree, before the tree builder
source $::env(FLOW_SCRIPTS)/padding.tcl

# Clock gates split by region
# The line store's SRAM rows block Metal1 to Metal4, so a gated leaf net with registers in both of
# its channels, or in a channel and north of the banks, runs round the banks' east end, and the
# tree builder sees it as a straight wire (the line store's main gate spread its 1,166 registers
# over 0.62 ns after routing). A gate with at least four registers in more than one region gets
# a clone for each further region: the same cell on the same input nets, with that region's
# registers on a net of its own. Regions: the lower and upper channels between the bank rows,
# east of the banks and north of them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_line_store.* [$inst getName]]} {
        lappend banks [$inst getBBox]
    }
}
set banks [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $banks]
set half [expr {[llength $banks] / 2}]
set ::bank_east [tcl::mathfunc::max {*}[lmap box $banks {$box xMax}]]
set ::bank_north [tcl::mathfunc::max {*}[lmap box $banks {$box yMax}]]
set ::bank_middle [expr {([tcl::mathfunc::max {*}[lmap box [lrange $banks 0 $half-1] {$box yMax}]] +
    [tcl::mathfunc::min {*}[lmap box [lrange $banks $half end] {$box yMin}]]) / 2}]

proc clock_region {x y} {
    if {$y >= $::bank_north} {
        return north
    } elseif {$x >= $::bank_east} {
        return east
    } elseif {$y < $::bank_middle} {
        return lower
    }
    return upper
}

set ::region_words {lower "in the lower channel" upper "in the upper channel" east "east of the banks" north "north of the banks"}
set clones 0
set strays 0
foreach inst [$block getInsts] {
    if {![string match "*lgcp*" [[$inst getMaster] getName]]} {
        continue
    }
    set gated_net [[$inst findITerm GCLK] getNet]
    set groups [dict create]
    foreach iterm [$gated_net getITerms] {
        if {[$iterm getInst] eq $inst} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        dict lappend groups [clock_region $x $y] $iterm
    }
    set regions [lsort -command {apply {{a b} {expr {[llength [lindex $b 1]] - [llength [lindex $a 1]]}}}} \
        [lmap region [dict keys $groups] {list $region [dict get $groups $region]}]]
    foreach group [lrange $regions 1 end] {
        lassign $group region sinks
        if {[llength $sinks] < 4} {
            incr strays [llength $sinks]
            continue
        }
        set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_$region"]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
            }
        }
        set clone_net [odb::dbNet_create $block "[$gated_net getName]_$region"]
        $clone_net setSigType [$gated_net getSigType]
        [$clone findITerm GCLK] connect $clone_net
        foreach iterm $sinks {
            $iterm disconnect
            $iterm connect $clone_net
        }
        $clone setLocation {*}[$inst getLocation]
        $clone setPlacementStatus PLACED
        utl::info FLW 845 "[$inst getName]: [llength $sinks] registers [dict get $::region_words $region] moved to [$clone getName]."
        incr clones
    }
}
utl::info FLW 846 "$clones clock gates cloned by region; $strays registers stay on a gate of another region."

# Clock gates to the centre of their registers
# The placer puts a gate near its enable logic, which can be hundreds of microns from the
# registers it clocks. The tree builder roots the gate's subtree at the gate, so a gate far off
# its registers adds a long unbalanced wire. Gates within 100 um of the centre stay, and the
# enable nets of those that move are buffered again below.
set moved 0
set distance 0.0
foreach inst [$block getInsts] {
    if {![string match "*lgcp*" [[$inst getMaster] getName]]} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm getInst] eq $inst} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} {
        continue
    }
    set master [$inst getMaster]
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]) - [$master getWidth] / 2.0)}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]) - [$master getHeight] / 2.0)}]
    lassign [$inst getLocation] old_x old_y
    set offset [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}]
    if {$offset < 100} {
        continue
    }
    set distance [expr {$distance + $offset}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
}
detailed_placement
utl::info FLW 844 [format "%d clock gates moved to their registers, %.0f um in all." $moved $distance]
estimate_parasitics -placement
repair_design
detailed_placement

# SRAM clock pins leave clk_pix while the tree is built, because the builder would balance
# them with the registers. clock_post.tcl hangs them back on the tree, early.
set clock_net [[$block findBTerm clk_pix] getNet]
set ::sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend ::sram_clock_pins $iterm
    }
}
foreach iterm $::sram_clock_pins {
    $iterm disconnect
}
utl::info FLW 841 "[llength $::sram_clock_pins] SRAM clock pins held out of the tree."
