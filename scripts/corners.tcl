# Liberty of one corner: the cells and the three SRAMs
#
# The cells' Liberty is the flow platform's copy, which the flow and the sign-off command read. The
# kit's own copy is a later revision (0.1.4 against 0.1.3), whose delays came out about 3% longer
# on one path of the clean run at 7c028c3, and the block's worst slack timed with it was -0.033 ns
# at the slow corner where the sign-off command's was +0.212 ns.
proc read_corner_libraries {corner} {
    set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
    set cells $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
    set cell_lib [dict get {
        slow sg13g2_stdcell_slow_1p08V_125C
        typ  sg13g2_stdcell_typ_1p20V_25C
        fast sg13g2_stdcell_fast_1p32V_m40C
    } $corner]
    set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
    read_liberty $cells/$cell_lib.lib
    foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
        read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
    }
}

# Database of CLOCK_DB at one corner with the functional constraints, and the parasitics of
# CLOCK_SPEF or, without it, placement estimates
proc read_clock_database {corner} {
    set scripts [file dirname [info script]]
    read_db $::env(CLOCK_DB)
    read_corner_libraries $corner
    set ::clock_tree_built 1
    read_sdc $scripts/../constraints/potoroo_seg.func.sdc
    if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
        read_spef $::env(CLOCK_SPEF)
    } else {
        source [file join $scripts .. flow set_rc.tcl]
        estimate_parasitics -placement
    }
}
