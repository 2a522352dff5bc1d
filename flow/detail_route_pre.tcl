# Before detailed routing
# The route stage's antenna repair legalises its diodes, and without the padding in this session
# it put them against padded flops (17 cells short of their padding on the 904f5c8 block).
source [file join [file dirname [info script]] padding.tcl]

# The tree builder's rule of double spacing on the tree's root nets (CTS_NDR_0) comes off before
# the detailed route. With it, the route of the release run at f68c562 ripped up 46 trunks that
# the trunk pass had routed on Metal4 and Metal5 where they met the rails' pins and routed them
# again on Metal2 and Metal3 (87 clock-layer places before the trunk repair); the same route
# without it, from that run's global route database, left 8 places on 5 trunks and none after
# the trunk repair (run record "Clock trunks on Metal2 and Metal3", section "The rule of double
# spacing"). The rule is the tree builder's own and not the kit's, and the sign-off DRC holds the
# kit's spacing.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
}
utl::info FLW 904 "The non-default rule taken off $ndr_nets nets."
source [file join [file dirname [info script]] clock_layers.tcl]
