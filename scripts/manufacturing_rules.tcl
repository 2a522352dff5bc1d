# Manufacturability rules of the yield review, counted on one database
# openroad -no_splash -exit -db DATABASE.odb scripts/manufacturing_rules.tcl (exit 1 on a violation or an unchecked rule)
#
# RULES may select rules by key (clock, padding, tracks; all three unless set), for a database
# that is not yet routed. A rule left out is printed as not selected and does not count.
set selected [expr {[info exists ::env(RULES)] ? $::env(RULES) : "clock padding tracks"}]
foreach key $selected {
    if {$key ni {clock padding tracks}} {
        puts "RULES names an unknown rule: $key"
        exit 1
    }
}

if {[ord::get_db_block] eq "NULL"} {
    read_db $::env(DATABASE)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
foreach lib [glob $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/*_slow_1p08V_125C.lib] {
    read_liberty $lib
}

set results {}
proc report_rule {key name checked violations} {
    upvar results results
    lappend results [list $key $name $checked $violations]
}

proc lib_pin {iterm} {
    set cell [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]]
    if {$cell eq ""} {
        return ""
    }
    return [get_lib_pins -quiet -of_objects $cell -filter "name == [[$iterm getMTerm] getName]"]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Rectangles of a routed wire as {layer x0 y0 x1 y1 kind}, vias as the boxes of each layer
set wire_decoder [odb::dbWireDecoder]
proc wire_shapes {wire} {
    set shapes {}
    set decoder $::wire_decoder
    $decoder begin $wire
    set layer ""
    set previous {}
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        switch $opcode [list \
            $::odb::dbWireDecoder_PATH - \
            $::odb::dbWireDecoder_JUNCTION - \
            $::odb::dbWireDecoder_SHORT - \
            $::odb::dbWireDecoder_VWIRE {
                set layer [$decoder getLayer]
                set previous {}
            } \
            $::odb::dbWireDecoder_POINT - \
            $::odb::dbWireDecoder_POINT_EXT {
                set point [lrange [$decoder getPoint] 0 1]
                if {[llength $previous]} {
                    set half [expr {[$layer getWidth] / 2}]
                    lassign $previous x0 y0
                    lassign $point x1 y1
                    lappend shapes [list [$layer getName] \
                        [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
                        [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}] segment]
                }
                set previous $point
            } \
            $::odb::dbWireDecoder_VIA - \
            $::odb::dbWireDecoder_TECH_VIA {
                set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
                lassign $previous x y
                foreach box [$via getBoxes] {
                    if {[[$box getTechLayer] getType] eq "ROUTING"} {
                        lappend shapes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] \
                            [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] via]
                    }
                }
                set layer [$decoder getLayer]
            } \
        ]
    }
    return $shapes
}

# Rule 1: clock nets above the leaf level use Metal4 and Metal5 only, except for vias to pins
#
# A leaf net reaches a register's, latch's or SRAM's clock pin. We walk from every such pin
# back to the clock port through buffers, inverters and clock gates, and hold each net on
# the way that reaches no such pin to the rule. Wire on other layers may only stand within
# 1 um of one of the net's own pins.
set register_clock {}
set leaf_nets {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} {
            continue
        }
        set pin [lib_pin $iterm]
        if {$pin ne "" && [get_property $pin is_register_clock]} {
            dict set leaf_nets [[$iterm getNet] getName] [$iterm getNet]
        }
    }
}
set tree_nets {}
set pending [dict values $leaf_nets]
while {[llength $pending]} {
    set pending [lassign $pending net]
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        continue
    }
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set pin [lib_pin $iterm]
            if {$pin ne "" && [get_property $pin is_clock]} {
                set inputs [list $iterm]
                break
            }
            lappend inputs $iterm
        }
    }
    if {[llength $inputs] != 1} {
        continue
    }
    set upstream [[lindex $inputs 0] getNet]
    if {![dict exists $tree_nets [$upstream getName]] && ![dict exists $leaf_nets [$upstream getName]]} {
        dict set tree_nets [$upstream getName] $upstream
        lappend pending $upstream
    }
}

# Length of a rectangle along its long axis that no grown pin box holds across its whole width
proc outside_length {x0 y0 x1 y1 terminals} {
    set across [expr {$x1 - $x0 < $y1 - $y0}]
    if {$across} {
        lassign [list $x0 $x1 $y0 $y1] c0 c1 a0 a1
    } else {
        lassign [list $y0 $y1 $x0 $x1] c0 c1 a0 a1
    }
    set covered {}
    foreach terminal $terminals {
        lassign $terminal tx0 ty0 tx1 ty1
        if {$across} {
            lassign [list $tx0 $tx1 $ty0 $ty1] tc0 tc1 ta0 ta1
        } else {
            lassign [list $ty0 $ty1 $tx0 $tx1] tc0 tc1 ta0 ta1
        }
        if {$tc0 <= $c0 && $tc1 >= $c1 && $ta0 < $a1 && $ta1 > $a0} {
            lappend covered [list [expr {max($ta0, $a0)}] [expr {min($ta1, $a1)}]]
        }
    }
    set outside [expr {$a1 - $a0}]
    set reached $a0
    foreach interval [lsort -integer -index 0 $covered] {
        lassign $interval start end
        if {$end > $reached} {
            set outside [expr {$outside - ($end - max($start, $reached))}]
            set reached $end
        }
    }
    return $outside
}

# Every part of a routed shape on another layer, a via's landing pad too, must lie inside a pin's
# box grown by 1 um. Guides, on a database without routes, are tiles and only have to touch one.
set routed 0
set clock_violations 0
set clock_outside 0
set allowed_layers {Metal4 Metal5}
set reach [expr {round(1.0 * $dbu)}]
dict for {name net} $tree_nets {
    set terminals {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend terminals [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend terminals [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        incr routed
        set shapes [wire_shapes $wire]
    } else {
        set shapes {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend shapes [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] guide]
        }
        if {[llength $shapes]} {
            incr routed
        }
    }
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1 kind
        if {$layer in $allowed_layers} {
            continue
        }
        if {$kind eq "guide"} {
            set near_pin 0
            foreach terminal $terminals {
                lassign $terminal tx0 ty0 tx1 ty1
                if {$x0 < $tx1 && $x1 > $tx0 && $y0 < $ty1 && $y1 > $ty0} {
                    set near_pin 1
                    break
                }
            }
            set outside [expr {$near_pin ? 0 : max($x1 - $x0, $y1 - $y0)}]
        } else {
            set outside [outside_length $x0 $y0 $x1 $y1 $terminals]
        }
        if {$outside > 0} {
            incr clock_violations
            set clock_outside [expr {$clock_outside + $outside}]
            puts [format "clock: %s on %s at (%.2f %.2f), %s, %.2f um outside 1 um of its pins" $name $layer \
                [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] $kind [expr {$outside / double($dbu)}]]
        }
    }
}
if {[dict size $tree_nets] && $routed == 0} {
    report_rule clock "clock nets above the leaf level on Metal4 and Metal5" \
        "[dict size $tree_nets] nets, none routed" NOT_CHECKED
} else {
    report_rule clock "clock nets above the leaf level on Metal4 and Metal5" \
        [format "%d of %d nets routed, %.1f um off" $routed [dict size $tree_nets] [expr {$clock_outside / double($dbu)}]] \
        $clock_violations
}

# Rule 2: one site of padding on each side of scan flops and of cells with four or more inputs
#
# Fill and decap cells count as free space. Every scan flop of the kit has five or six inputs.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set padded_masters {}
set by_row {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master getType] eq "CORE_SPACER" || ![$inst isPlaced]} {
        continue
    }
    set name [$master getName]
    if {![dict exists $padded_masters $name]} {
        set inputs 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
                incr inputs
            }
        }
        dict set padded_masters $name [expr {$inputs >= 4}]
    }
    set box [$inst getBBox]
    dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] [dict get $padded_masters $name] [$inst getName]]
}
set padded 0
set padding_violations 0
dict for {y cells} $by_row {
    set cells [lsort -integer -index 0 $cells]
    set count [llength $cells]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $cells $index] x0 x1 needs_padding name
        if {!$needs_padding} {
            continue
        }
        incr padded
        set left_gap [expr {$index > 0 ? $x0 - [lindex $cells $index-1 1] : $site_width}]
        set right_gap [expr {$index < $count - 1 ? [lindex $cells $index+1 0] - $x1 : $site_width}]
        if {$left_gap < $site_width || $right_gap < $site_width} {
            incr padding_violations
            if {$padding_violations <= 20} {
                puts [format "padding: %s at (%.2f %.2f), gaps %.2f and %.2f um" $name \
                    [expr {$x0 / double($dbu)}] [expr {$y / double($dbu)}] \
                    [expr {$left_gap / double($dbu)}] [expr {$right_gap / double($dbu)}]]
            }
        }
    }
}
report_rule padding "one site of padding beside scan flops and cells of four or more inputs" "$padded cells" $padding_violations

# Rule 3: one Metal5 track in four, across the whole outline, left for the chip's own routing
#
# The reserved tracks are every fourth Metal5 track, counted from the die's lower edge. Each
# must be covered by a routing blockage from the die's west edge to its east edge, and no
# shape of ours on Metal5 may come within the layer's minimum spacing of its wire.
set metal5 [$tech findLayer Metal5]
set tracks [[$block findTrackGrid $metal5] getGridY]
set die [$block getDieArea]
set corridor [expr {[$metal5 getWidth] / 2 + [$metal5 getSpacing]}]
set reserved_pitch [expr {4 * ([lindex $tracks 1] - [lindex $tracks 0])}]
set reserved {}
foreach y $tracks {
    if {($y - [$die yMin]) % $reserved_pitch == 0} {
        lappend reserved $y
    }
}
set first_reserved [lindex $reserved 0]

set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "Metal5"} {
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set half_wire [expr {[$metal5 getWidth] / 2}]
set track_violations 0
foreach y $reserved {
    set spans {}
    foreach box $blocked {
        lassign $box x0 y0 x1 y1
        if {$y0 <= max([$die yMin], $y - $half_wire) && $y1 >= min([$die yMax], $y + $half_wire)} {
            lappend spans [list $x0 $x1]
        }
    }
    set covered [$die xMin]
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span x0 x1
        if {$x0 > $covered} {
            break
        }
        set covered [expr {max($covered, $x1)}]
    }
    if {$covered < [$die xMax]} {
        incr track_violations
        puts [format "reserved track: y %.2f open from x %.2f" [expr {$y / double($dbu)}] [expr {$covered / double($dbu)}]]
    }
}

proc count_intrusions {shapes what} {
    upvar first_reserved first_reserved reserved_pitch reserved_pitch corridor corridor dbu dbu
    upvar track_violations track_violations
    foreach shape $shapes {
        lassign $shape x0 y0 x1 y1
        set low [expr {int(ceil(double($y0 - $corridor - $first_reserved) / $reserved_pitch))}]
        set high [expr {int(floor(double($y1 + $corridor - $first_reserved) / $reserved_pitch))}]
        for {set k $low} {$k <= $high} {incr k} {
            set y [expr {$first_reserved + $k * $reserved_pitch}]
            if {$y0 < $y + $corridor && $y1 > $y - $corridor} {
                incr track_violations
                puts [format "reserved track: %s at (%.2f %.2f) on the track at y %.2f" $what \
                    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y / double($dbu)}]]
            }
        }
    }
}

set shapes 0
foreach net [$block getNets] {
    set supply {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                lassign [$box getViaXY] x y
                foreach via_box [$via getBoxes] {
                    if {[[$via_box getTechLayer] getName] eq "Metal5"} {
                        lappend supply [list [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
                            [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
                    }
                }
            } elseif {[[$box getTechLayer] getName] eq "Metal5"} {
                lappend supply [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    count_intrusions $supply "supply shape of [$net getName]"
    incr shapes [llength $supply]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set signal {}
        foreach shape [wire_shapes $wire] {
            if {[lindex $shape 0] eq "Metal5"} {
                lappend signal [lrange $shape 1 4]
            }
        }
        count_intrusions $signal "wire of [$net getName]"
        incr shapes [llength $signal]
    }
}
set pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq "Metal5"} {
                lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
count_intrusions $pins "pin"
report_rule tracks "one Metal5 track in four left for the chip" \
    "[llength $reserved] tracks, [expr {$shapes + [llength $pins]}] Metal5 shapes" $track_violations

# Summary
set failed 0
puts ""
puts [format "%-72s %-34s %s" rule checked violations]
foreach result $results {
    lassign $result key name checked violations
    if {$key ni $selected} {
        puts [format "%-72s %-34s %s" $name "not selected" -]
        continue
    }
    puts [format "%-72s %-34s %s" $name $checked $violations]
    if {$violations ne "0"} {
        set failed 1
    }
}
puts [expr {$failed ? "MANUFACTURABILITY FAIL" : "MANUFACTURABILITY PASS"}]
exit $failed
