# After global routing
#
# The flow's repairs are followed by incremental routes, which can lengthen a long net that
# repair_design had already judged, mostly lane, write-word and window nets along a channel.
# One more electrical repair on the final global routes buffers them before detailed routing.
# Its incremental route may leave a little overflow, which detailed routing clears.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
# This repair can hang a chain of weak buffers on a critical net: in a trial with the clock gates
# split by region it took the worst path from -0.11 ns to -1.85 ns (buf_1 fanout buffers on the
# descreen filter's kernel select), so setup is repaired once more on the same routes.
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
detailed_placement
global_route -end_incremental -allow_congestion

# Delay buffers above late branches of clk_pix's tree (flow/clock_balance.tcl), on the global
# routes, which see most of the detours round the banks that the tree builder's estimate does not:
# on the b2c64a5 block the worst such net read 0.21 ns estimated at placement, 0.28 ns at global
# route and 0.36 ns extracted after detailed routing. A buffer out gains less than its own delay,
# since its input net then drives the longer joined net, so the choice runs again on the new
# routes, up to three times; on the global routes of b2c64a5 the passes took 17, 4 and 3 buffers
# out. The ECO takes out what is still late after detailed routing. CLOCK_BALANCE_GRT=0 leaves
# this step out and the ECO's alone.
# The step runs after the repairs: run before them, the first repair_design stopped with
# EST-0104 (inconsistent parasitics state) after three passes, on the clean run at 2980b32. The
# repairs then do not see the balanced tree, which the ECO's repair step does.
source [file join [file dirname [info script]] clock_balance.tcl]
estimate_parasitics -global_routing
set passes [expr {[info exists ::env(CLOCK_BALANCE_GRT)] && $::env(CLOCK_BALANCE_GRT) eq "0" ? 0 : 3}]
for {set pass 1} {$pass <= $passes} {incr pass} {
    global_route -start_incremental
    set balanced 0
    foreach choice [clock_balance_choose {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} slow] {
        lassign $choice inst registers delay mean
        set name [$inst getName]
        if {[clock_balance_bypass $inst]} {
            utl::info FLW 876 "$name taken out: $registers registers at [format %.3f $mean] ns on average, [format %.3f $delay] ns earlier."
            incr balanced
        }
    }
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    utl::info FLW 876 "Pass $pass: $balanced delay buffers of clk_pix taken out."
    if {!$balanced} {
        break
    }
}


# Leaf buffers of port registers (flow/port_taps.tcl), on the global routes after the balance.
# The route stage's trunk pass then routes the tree nets that they change on Metal4 and Metal5
# with the other trunks. Done in the ECO alone (run at d3afa80), the step moved 12 leaves there,
# and the ECO's incremental route took two of their new tap nets to Metal2 and Metal3 for 91
# places of the clock-layer rule. The ECO's repair step moves what the extraction still shows
# over.
source [file join [file dirname [info script]] port_taps.tcl]
set register_times {}
dict for {pin corners} [dict get [::clock_arrival::latencies {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}] clk_pix] {
    if {[dict exists $corners slow]} {
        lappend register_times [sta::time_sta_ui [dict get $corners slow]]
    }
}
if {![llength $register_times]} {
    utl::error FLW 922 "No register arrival of clk_pix at the slow corner."
}
global_route -start_incremental
set moved_nets [port_taps_move [ord::get_db_block] [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}] \
    [concat [get_ports pix_in_*] [get_ports pix_out_*]] 0 0]
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
utl::info FLW 923 "[llength $moved_nets] tree nets changed by the port-register step."

source [file join [file dirname [info script]] sram_diodes.tcl]

report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min
