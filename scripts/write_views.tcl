# Hand-off views of the routed block, one corner a session
#
# Environment: VIEW_DB, VIEW_SPEF, VIEW_CORNER (slow, typ or fast), VIEW_DIR. With several corners
# loaded the fast view would take the slow clock-to-output, so each corner runs alone. The views
# SDC leaves out the port driving cells, which the timing model would count into every arc.
set corner $::env(VIEW_CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib [dict get {
    slow sg13g2_stdcell_slow_1p08V_125C
    typ  sg13g2_stdcell_typ_1p20V_25C
    fast sg13g2_stdcell_fast_1p32V_m40C
} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

read_db $::env(VIEW_DB)
read_liberty $kit/sg13g2_stdcell/lib/$cell_lib.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
}
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../constraints/potoroo_seg.views.sdc
read_spef $::env(VIEW_SPEF)

# write_timing_model puts the source latency into the model
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name potoroo_seg_$corner $::env(VIEW_DIR)/potoroo_seg_$corner.lib

if {$corner eq "typ"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/potoroo_seg.full.lef
}
if {$corner eq "typ"} {
    write_sdc $::env(VIEW_DIR)/potoroo_seg.sdc
}
