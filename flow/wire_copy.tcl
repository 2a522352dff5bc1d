# Wires between two databases of the block, and other nets' wires as obstructions
#
# Used by the trunk pass before the detailed route (flow/clock_layers.tcl), the trunk repair
# after each detailed route (flow/clock_trunk_repair.tcl) and the trunk stage after the ECO
# (flow/trunk_stage.tcl). The pass and the stage route clock trunks in a second OpenROAD on a
# copy of the block and copy the wires back. A wire is written as the decoder reads it, one net a
# line, and the encoder writes it again in the same order.

proc wire_copy_write {nets file} {
    set decoder [odb::dbWireDecoder]
    set out [open $file w]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set steps {}
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            switch $opcode [list \
                $odb::dbWireDecoder_PATH {
                    lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType]]
                } \
                $odb::dbWireDecoder_JUNCTION {
                    lappend steps [list junction [$decoder getJunctionValue] [$decoder getWireType]]
                } \
                $odb::dbWireDecoder_SHORT {
                    lappend steps [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
                } \
                $odb::dbWireDecoder_VWIRE {
                    lappend steps [list virtual [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
                } \
                $odb::dbWireDecoder_POINT {
                    lappend steps [list point {*}[lrange [$decoder getPoint] 0 1]]
                } \
                $odb::dbWireDecoder_POINT_EXT {
                    lappend steps [list point {*}[lrange [$decoder getPoint_ext] 0 2]]
                } \
                $odb::dbWireDecoder_TECH_VIA {
                    lappend steps [list tech_via [[$decoder getTechVia] getName]]
                } \
                $odb::dbWireDecoder_VIA {
                    lappend steps [list via [[$decoder getVia] getName]]
                } \
                $odb::dbWireDecoder_RECT {
                    # getRect returns through arguments that Tcl cannot pass, so the patch is
                    # read from the wire's own data, which holds its four offsets from there on.
                    set index [$decoder getJunctionId]
                    lappend steps [list rect [$wire getData $index] [$wire getData [expr {$index + 1}]] \
                        [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
                } \
            ]
        }
        puts $out [list [$net getName] $steps]
    }
    close $out
}

# Replaces the wires of the nets in the file; returns the names of the nets copied
proc wire_copy_read {block file} {
    set tech [[$block getDb] getTech]
    set encoder [odb::dbWireEncoder]
    set copied {}
    set wires [open $file]
    while {[gets $wires line] >= 0} {
        lassign $line name steps
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            utl::error FLW 894 "Net $name of $file is not in the block."
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        $encoder begin [odb::dbWire_create $net]
        foreach step $steps {
            set operands [lrange $step 1 end]
            switch [lindex $step 0] {
                path {
                    lassign $operands layer type
                    $encoder newPath [$tech findLayer $layer] $type
                }
                junction {
                    $encoder newPath {*}$operands
                }
                short {
                    lassign $operands junction layer type
                    $encoder newPathShort $junction [$tech findLayer $layer] $type
                }
                virtual {
                    lassign $operands junction layer type
                    $encoder newPathVirtualWire $junction [$tech findLayer $layer] $type
                }
                point {
                    $encoder addPoint {*}$operands
                }
                tech_via {
                    $encoder addTechVia [$tech findVia [lindex $operands 0]]
                }
                via {
                    $encoder addVia [$block findVia [lindex $operands 0]]
                }
                rect {
                    $encoder addRect {*}$operands
                }
            }
        }
        $encoder end
        lappend copied $name
    }
    close $wires
    return $copied
}

# Whether a net's wire may reach one of the windows (lists of x0 y0 x1 y1 in database units),
# judged from the net's route guides and pins, since Tcl cannot read the wire's own box
proc wire_copy_near {net windows} {
    set boxes [lmap guide [$net getGuides] {$guide getBox}]
    foreach iterm [$net getITerms] {
        lappend boxes [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
        lappend boxes [$bterm getBBox]
    }
    if {[llength $boxes] == 0} {
        return 1
    }
    set bx0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set by0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set bx1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set by1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    foreach window $windows {
        lassign $window x0 y0 x1 y1
        if {$bx1 >= $x0 && $bx0 <= $x1 && $by1 >= $y0 && $by0 <= $y1} {
            return 1
        }
    }
    return 0
}

# The shapes of a net's wire as {layer x0 y0 x1 y1}, layer a dbTechLayer: segments, each layer
# of each via, and the patches that the router adds for minimum area
proc wire_copy_shapes {wire} {
    set shapes {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set item [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $item]} {
            set shape [$item cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set point [$item cget -point]
                set x [$point getX]
                set y [$point getY]
                foreach part [$via getBoxes] {
                    lappend shapes [list [$part getTechLayer] \
                        [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
                        [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
                }
            } else {
                lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    # the path iterator leaves the patches out: each lies on the layer where the decoder stands,
    # as offsets from its last point
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_POINT} {
            lassign [$decoder getPoint] x y
        } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint_ext] x y
        } elseif {$opcode == $odb::dbWireDecoder_RECT} {
            set index [$decoder getJunctionId]
            lappend shapes [list [$decoder getLayer] \
                [expr {$x + [$wire getData $index]}] [expr {$y + [$wire getData [expr {$index + 1}]]}] \
                [expr {$x + [$wire getData [expr {$index + 2}]]}] [expr {$y + [$wire getData [expr {$index + 3}]]}]]
        }
    }
    return $shapes
}

# Every shape of a net's wire near the windows becomes an obstruction on its layer; returns the
# number made. The router keeps clear of obstructions by the layer's spacing rules, as of
# another net's metal.
proc wire_copy_obstruct {block net windows {clear {}}} {
    set wire [$net getWire]
    if {$wire eq "NULL" || ![wire_copy_near $net $windows]} {
        return 0
    }
    set made 0
    foreach shape [wire_copy_shapes $wire] {
        lassign $shape layer x0 y0 x1 y1
        set cleared 0
        foreach box $clear {
            lassign $box cx0 cy0 cx1 cy1
            if {$x0 < $cx1 && $x1 > $cx0 && $y0 < $cy1 && $y1 > $cy0} {
                set cleared 1
                break
            }
        }
        if {!$cleared} {
            odb::dbObstruction_create $block {*}$shape
            incr made
        }
    }
    return $made
}

# The nets whose wires come within a distance (database units) of the given nets' wires on one
# layer: each given shape is binned in squares of 5 um, and the other nets' shapes near the
# windows are looked up there. Returns those nets.
proc wire_copy_neighbours {block nets windows distance} {
    set bin [expr {5 * [$block getDbUnitsPerMicron]}]
    set given {}
    set bins {}
    foreach net $nets {
        dict set given $net 1
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        foreach shape [wire_copy_shapes $wire] {
            lassign $shape layer x0 y0 x1 y1
            set box [list [$layer getName] [expr {$x0 - $distance}] [expr {$y0 - $distance}] \
                [expr {$x1 + $distance}] [expr {$y1 + $distance}]]
            for {set i [expr {[lindex $box 1] / $bin}]} {$i <= [lindex $box 3] / $bin} {incr i} {
                for {set j [expr {[lindex $box 2] / $bin}]} {$j <= [lindex $box 4] / $bin} {incr j} {
                    dict lappend bins "$i,$j" $box
                }
            }
        }
    }
    set found {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $given $net]} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL" || ![wire_copy_near $net $windows]} {
            continue
        }
        set near 0
        foreach shape [wire_copy_shapes $wire] {
            lassign $shape layer x0 y0 x1 y1
            set name [$layer getName]
            for {set i [expr {$x0 / $bin}]} {!$near && $i <= $x1 / $bin} {incr i} {
                for {set j [expr {$y0 / $bin}]} {!$near && $j <= $y1 / $bin} {incr j} {
                    if {![dict exists $bins "$i,$j"]} {
                        continue
                    }
                    foreach box [dict get $bins "$i,$j"] {
                        lassign $box other bx0 by0 bx1 by1
                        if {$other eq $name && $x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1} {
                            set near 1
                            break
                        }
                    }
                }
            }
            if {$near} {
                lappend found $net
                break
            }
        }
    }
    return $found
}

# The terminals of a net that no shape of its wire touches on one of the terminal's layers:
# instance pins by the box of their shapes, ports by their pins' boxes. A detailed
# route that rips a net up can leave one of its terminals behind without a message (the clk_pix
# port in a trunk-stage run at 065f087, which the sign-off LVS found open).
proc wire_copy_unconnected {net} {
    set wire [$net getWire]
    set terminals {}
    foreach iterm [$net getITerms] {
        # the box of the pin's shapes, on each layer that the pin has shapes on
        set box [$iterm getBBox]
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set layers {}
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                dict set layers [[$shape getTechLayer] getName] 1
            }
        }
        foreach layer [dict keys $layers] {
            lappend terminals [list $name $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend terminals [list [$bterm getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set shapes [expr {$wire eq "NULL" ? {} : [wire_copy_shapes $wire]}]
    set touched {}
    set all {}
    foreach terminal $terminals {
        lassign $terminal name layer tx0 ty0 tx1 ty1
        dict set all $name 1
        if {[dict exists $touched $name]} {
            continue
        }
        foreach shape $shapes {
            lassign $shape shape_layer x0 y0 x1 y1
            if {[$shape_layer getName] eq $layer && $x0 <= $tx1 && $x1 >= $tx0 && $y0 <= $ty1 && $y1 >= $ty0} {
                dict set touched $name 1
                break
            }
        }
    }
    set left {}
    foreach name [dict keys $all] {
        if {![dict exists $touched $name]} {
            lappend left $name
        }
    }
    return $left
}

# The rule script's trunks and places on a database, as a dictionary of net name and count.
# The script exits 1 where it counts a place, and with any other status it did not count.
proc trunk_places {openroad rules database log} {
    # the rule script exits 1 where it counts a place, and with any other status it did not count
    set status [catch {exec env RULES=clock $openroad -no_splash -threads 1 -exit -db $database $rules > $log 2>@1}]
    set names {}
    set counted 0
    set handle [open $log]
    while {[gets $handle line] >= 0} {
        if {[regexp {^clock: (\S+) on Metal[1-3] at} $line -> name]} {
            dict incr names $name
        }
        if {[regexp {^clock nets above the leaf level on Metal4 and Metal5 .* (\d+)$} $line -> count]} {
            set counted 1
            set total $count
        }
    }
    close $handle
    if {!$counted || ($status && $total == 0)} {
        utl::error FLW 890 "The rule script did not count the clock-layer rule on $database (see $log)."
    }
    return $names
}
