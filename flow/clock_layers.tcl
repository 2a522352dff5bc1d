# Clock trunks on Metal4 and Metal5, before the detailed route
#
# The detailed router applies the range of set_routing_layers -signal to every net, and the
# -clock range reaches the global router only. We therefore route the trunks first, by
# themselves on a copy of the block with the range narrowed to Metal4 and Metal5, and copy their
# wires in before the flow's detailed route, which keeps routed nets that take part in no
# violation.
set block [ord::get_db_block]
source [file join [file dirname [info script]] wire_copy.tcl]

if {[info exists ::env(CLOCK_TRUNKS)]} {
    # Trunks alone, on the copy
    set names [open $::env(CLOCK_TRUNKS)]
    set trunks {}
    foreach name [split [string trimright [read $names] "\n"] "\n"] {
        dict set trunks $name [$block findNet $name]
    }
    close $names
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && ![dict exists $trunks [$net getName]]} {
            odb::dbNet_destroy $net
        }
    }
    set_routing_layers -signal Metal4-Metal5 -clock Metal4-Metal5
    detailed_route -droute_end_iter 20 -verbose 1

    wire_copy_write [dict values $trunks] $::env(CLOCK_TRUNK_WIRES)
    exit
}

proc register_clock {iterm} {
    set master [[$iterm getInst] getMaster]
    set cell [get_lib_cells -quiet */[$master getName]]
    if {$cell eq ""} {
        return 0
    }
    # with two corners loaded there is a pin of each, and they agree
    set pin [lindex [get_lib_pins -quiet -of_objects [lindex $cell 0] -filter "name == [[$iterm getMTerm] getName]"] 0]
    expr {$pin ne "" && [get_property $pin is_register_clock]}
}

# Trunks: clock nets that reach no register, latch or SRAM clock pin
set trunks {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "CLOCK"} {
        continue
    }
    set trunk 1
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [register_clock $iterm]} {
            set trunk 0
        }
    }
    if {$trunk} {
        lappend trunks [$net getName]
    }
}

# Trunks routed on a copy of the block
# The copy holds no other net, because in one database the router cannot be kept off them: it
# stops on the guides of a net that it does not route (DRT-0218), and it crashed writing access
# points when the other nets were marked special.
set work [file join $::env(OBJECTS_DIR) clock_trunks]
file mkdir $work
write_db $work/block.odb
set names [open $work/trunks.txt w]
puts $names [join $trunks "\n"]
close $names
exec env CLOCK_TRUNKS=$work/trunks.txt CLOCK_TRUNK_WIRES=$work/wires.tcl $::env(OPENROAD_EXE) -no_splash \
    -threads $::env(NUM_CORES) -exit -db $work/block.odb [info script] \
    > $::env(LOG_DIR)/5_2_clock_trunks.log 2>@1

# Their wires into the block
set copied [llength [wire_copy_read $block $work/wires.tcl]]
utl::info FLW 881 "$copied of [llength $trunks] clock trunks routed on Metal4 and Metal5 alone."
