# Antenna diodes at the SRAM inputs
#
# The GDS check counts an SRAM's own metal and gates, whose cumulative ratio the LEFs put at up
# to 82 an input against the limit of 200, and check_antennas lets such nets pass. Every SRAM
# input that logic drives therefore gets an sg13g2_antennanp next to its pin, which the router
# joins on the pin's own layer. Inputs held by a tie cell are left out, because
# repair_tie_fanout puts the tie cell beside the pin.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_pins [dict create]
set moving [dict create]

global_route -start_incremental
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set tied 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
                set tied 1
            }
        }
        if {$tied} {
            continue
        }

        set diode [odb::dbInst_create $block $diode_master "sram_diode_[dict size $diode_pins]"]
        [$diode findITerm A] connect $net
        set box [$iterm getBBox]
        $diode setLocation [$box xMin] [$box yMin]
        $diode setPlacementStatus PLACED
        dict set diode_pins $diode $iterm
        dict set moving $diode 1
    }
}

set short [legalise_with_padding $block $moving 930]
if {$short} {
    utl::error FLW 931 "$short cells short of their padding after placing the SRAM diodes."
}
global_connect
global_route -end_incremental -allow_congestion

# Distance from each diode to its pin
set farthest 0.0
set dbu [$block getDbUnitsPerMicron]
dict for {diode iterm} $diode_pins {
    set pin [$iterm getBBox]
    set cell [$diode getBBox]
    set dx [expr {max(0, max([$pin xMin] - [$cell xMax], [$cell xMin] - [$pin xMax]))}]
    set dy [expr {max(0, max([$pin yMin] - [$cell yMax], [$cell yMin] - [$pin yMax]))}]
    set farthest [expr {max($farthest, double($dx + $dy) / $dbu)}]
}
utl::info FLW 932 [format "%d SRAM input diodes placed, the farthest %.1f um from its pin." [dict size $diode_pins] $farthest]
estimate_parasitics -global_routing
