# Planted faults for scripts/manufacturing_rules.tcl: one violation of each rule, in memory
# openroad -no_splash -exit scripts/manufacturing_rules_faults.tcl, with DATABASE set to a routed database
# and RULES_CLEAN to the rule script's log on it
#
# The database on disk is not changed. Every rule must then count more than in RULES_CLEAN.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Clock layers: a trunk that the rule script passed on the same database (RULES_CLEAN, its log)
# becomes one Metal3 run of 20 um, away from its pins, so that the count grows by at least one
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
set root ""
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [string match clknet_* [$net getName]] && [$net getWire] ne "NULL"
        && ![drives_registers $net] && ![dict exists $failing [$net getName]]} {
        set root $net
        break
    }
}
if {$root eq ""} {
    puts "FAULT: no clock trunk without a violation found"
    exit 2
}
set driver ""
foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
    }
}
lassign [$driver getLocation] x y
set y [expr {$y + 30 * $dbu}]
odb::dbWire_destroy [$root getWire]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $root]
$encoder newPath [$tech findLayer Metal3] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 20 * $dbu}] $y
$encoder end
puts "FAULT: [$root getName] rerouted as 20 um of Metal3 at ([expr {$x / double($dbu)}] [expr {$y / double($dbu)}])"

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
