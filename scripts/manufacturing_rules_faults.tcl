# Planted faults for scripts/manufacturing_rules.tcl: one violation of each rule, in memory
# openroad -no_splash -exit scripts/manufacturing_rules_faults.tcl, with DATABASE set to a routed database
# and RULES_CLEAN to the rule script's log on it
#
# The database on disk is not changed. Every rule must then count more than in RULES_CLEAN.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Clock layers: two trunks that the rule script passed on the same database (RULES_CLEAN, its log)
# are rerouted, one as a Metal3 run of 20 um away from its pins, the other as a Metal2 run of 80 um
# that starts on its driver's output pin. Each must be counted.
proc drives_registers {net} {
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && ([$master isSequential] || [$master isBlock])} {
            return 1
        }
    }
    return 0
}
set failing {}
set log [open $::env(RULES_CLEAN)]
while {[gets $log line] >= 0} {
    if {[regexp {^clock: (\S+) on } $line -> name]} {
        dict set failing $name 1
    }
}
close $log
set trunks {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [string match clknet_* [$net getName]] && [$net getWire] ne "NULL"
        && ![drives_registers $net] && ![dict exists $failing [$net getName]]} {
        lappend trunks $net
        if {[llength $trunks] == 2} {
            break
        }
    }
}
if {[llength $trunks] < 2} {
    puts "FAULT: fewer than two clock trunks without a violation found"
    exit 2
}

proc reroute {net layer x0 y0 x1 y1} {
    odb::dbWire_destroy [$net getWire]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath [$::tech findLayer $layer] ROUTED
    $encoder addPoint $x0 $y0
    $encoder addPoint $x1 $y1
    $encoder end
}

lassign $trunks away at_pin
foreach iterm [$away getITerms] {
    if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
    }
}
set y [expr {$y + 30 * $dbu}]
reroute $away Metal3 $x $y [expr {$x + 20 * $dbu}] $y
puts "FAULT: [$away getName] rerouted as 20 um of Metal3 at ([expr {$x / double($dbu)}] [expr {$y / double($dbu)}])"

foreach iterm [$at_pin getITerms] {
    if {[$iterm isOutputSignal]} {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
}
reroute $at_pin Metal2 $x $y [expr {$x + 80 * $dbu}] $y
puts "FAULT: [$at_pin getName] rerouted as 80 um of Metal2 from its driver's pin at ([expr {$x / double($dbu)}] [expr {$y / double($dbu)}])"

# Padding: the first scan flop moved against its left neighbour
set moved ""
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set left ""
    foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {$other eq $inst || [[$other getMaster] getType] eq "CORE_SPACER" || ![[$other getMaster] isCore]
            || [$other_box yMin] != [$box yMin] || [$other_box xMax] > [$box xMin]} {
            continue
        }
        if {$left eq "" || [$other_box xMax] > $left} {
            set left [$other_box xMax]
        }
    }
    if {$left ne ""} {
        lassign [$inst getLocation] ix iy
        $inst setLocation [expr {$ix - ([$box xMin] - $left)}] $iy
        set moved [$inst getName]
        break
    }
}
if {$moved eq ""} {
    puts "FAULT: no scan flop with a left neighbour found"
    exit 2
}
puts "FAULT: $moved moved against its left neighbour"

# Reserved tracks: every Metal5 blockage over the middle of the first track blockage (one under
# 1 um high, so not the notch's, and 100 um from the die's edge) removed
set track ""
set removed 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "Metal5"} {
        continue
    }
    if {$track eq "" && [$box yMax] - [$box yMin] < $dbu && [$box yMin] > 100 * $dbu} {
        set track [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[$box yMin] <= $track && [$box yMax] >= $track} {
        odb::dbObstruction_destroy $obstruction
        incr removed
    }
}
if {!$removed} {
    puts "FAULT: no Metal5 blockage found"
    exit 2
}
puts [format "FAULT: %d Metal5 blockages over y %.2f removed" $removed [expr {$track / double($dbu)}]]

source [file join [file dirname [info script]] manufacturing_rules.tcl]
