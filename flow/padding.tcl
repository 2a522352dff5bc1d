# Padding of the manufacturability rules
# One site on each side of every cell with four or more inputs, which takes in every scan
# flop. The placers keep padding only in memory, so each stage that legalises sets it again.
set padded_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] ne "CORE"} {
            continue
        }
        set inputs 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
                incr inputs
            }
        }
        if {$inputs >= 4} {
            lappend padded_masters [$master getName]
        }
    }
}
set_placement_padding -masters $padded_masters -left 1 -right 1

# Cells short of the rule's padding and their neighbours
proc short_of_padding {block site_width} {
    set by_row [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isCore] || ![$inst isPlaced] || [string match "sg13g2_fill*" [$master getName]]} {
            continue
        }
        set inputs 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
                incr inputs
            }
        }
        set box [$inst getBBox]
        dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] [expr {$inputs >= 4}] $inst]
    }
    set short [dict create]
    dict for {y cells} $by_row {
        set cells [lsort -integer -index 0 $cells]
        for {set index 1} {$index < [llength $cells]} {incr index} {
            lassign [lindex $cells $index-1] left_x0 left_x1 left_padded left_inst
            lassign [lindex $cells $index] x0 x1 padded inst
            if {($padded || $left_padded) && $x0 - $left_x1 < $site_width} {
                dict set short $inst 1
                dict set short $left_inst 1
            }
        }
    }
    return $short
}

# Legalisation in which only the given cells (a dictionary keyed by instance) move, with every
# other placed cell locked. Cells that the placer puts beside a locked padded cell can end up
# short of their padding, so it runs again on those as well, up to four rounds. Logs each round
# under the message number given, and returns the number of cells still short.
proc legalise_with_padding {block moving message} {
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    for {set round 0} {$round < 4} {incr round} {
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving $inst]} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        set short [short_of_padding $block $site_width]
        utl::info FLW $message "Legalisation round [expr {$round + 1}]: [dict size $short] cells short of their padding."
        if {![dict size $short]} {
            break
        }
        # the next round moves those cells whatever they were
        foreach inst [dict keys $short] {
            dict set moving $inst 1
        }
    }
    dict size $short
}
