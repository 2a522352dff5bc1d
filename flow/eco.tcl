# Timing and electrical ECO on the routed block
#
# Environment: ECO_STEP (drivers, repair, paths, slew or leads), ECO_IN, ECO_OUT, ECO_SPEF_DIR, ECO_LEADS_MOVE (leads: 0 measures only), POTOROO_SDC, PLATFORM_DIR,
# FILL_CELLS.
# The first routed block missed on a few long nets that detailed routing made longer than the
# global route had estimated (slew, capacitance and setup), on hold at the fast corner, on two
# clock buffers that drive 16 sinks against the kit's fanout limit of 8, and on clock slew. We
# repair them with the parasitics that the sign-off command extracts from the routed database at
# each corner, legalise the new cells, and route only the nets that changed. The first step
# changes the structure (clock buffers and drivers of long nets), and the second repairs slew,
# setup and hold on parasitics extracted again after the first, because a net whose routing has
# changed keeps its old extracted parasitics until it is routed again.
#
# The cells' Liberty is the flow platform's copy, as in the flow and the sign-off command; the
# kit's own copy is a later revision whose delays differ by a few percent (scripts/corners.tcl).
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

read_db $::env(ECO_IN)
define_corners slow fast
read_liberty -corner slow $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach sram $srams {
    read_liberty -corner slow $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
    read_liberty -corner fast $kit/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib
}
set ::clock_tree_built 1
read_sdc $::env(POTOROO_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] set_rc.tcl]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Routing settings of the flow
source [file join [file dirname [info script]] fastroute.tcl]
source [file join [file dirname [info script]] global_route_pre.tcl]

# Parasitics of the routed block
read_spef -corner slow $::env(ECO_SPEF_DIR)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/fast_1p32V_m40C.spef
puts "Before the ECO:"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

set block [ord::get_db_block]
# clock_ends and the port-register step (flow/port_taps.tcl)
source [file join [file dirname [info script]] port_taps.tcl]

# SRAM clock leads
# The floorplan document's clock budget gives each SRAM clock pin a lead of 0.6 to 0.9 ns ahead of
# the mean arrival of clk_pix at its registers at the slow corner, and 0.27 to 0.4 ns at the fast
# corner. The repair step and the leads step move the tap of an SRAM whose lead lies outside 0.65
# to 0.85 ns at the slow corner, or outside the budget at the fast corner.
proc sram_register_means {srams} {
    set times [dict create]
    dict for {pin corners} [dict get [::clock_arrival::latencies $srams] clk_pix] {
        dict for {corner time} $corners {
            dict lappend times $corner [sta::time_sta_ui $time]
        }
    }
    set means [dict create]
    dict for {corner values} $times {
        dict set means $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    return $means
}

# The leads of the SRAM clock pins that an SRAM's clock buffer drives, as {pin slow fast}
proc sram_buffer_leads {inst means} {
    set leads {}
    lassign [clock_ends [[$inst findITerm X] getNet]] driver sinks
    foreach sink $sinks {
        set name "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
        set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise 1]
        set lead [list $name]
        foreach corner {slow fast} {
            lappend lead [expr {[dict get $means $corner] - [sta::time_sta_ui [dict get $arrivals clk_pix $corner]]}]
        }
        lappend leads $lead
    }
    return $leads
}

proc sram_leads_inside {leads} {
    foreach lead $leads {
        lassign $lead name slow fast
        if {$slow < 0.65 || $slow > 0.85 || $fast < 0.27 || $fast > 0.4} {
            return 0
        }
    }
    return 1
}

proc sram_leads_text {leads} {
    set parts {}
    foreach lead $leads {
        lassign $lead name slow fast
        lappend parts [format "%s %.3f ns slow, %.3f ns fast" [lindex [split $name /] end] $slow $fast]
    }
    join $parts "; "
}

# Moves the input of each SRAM clock buffer whose leads lie outside the window to the net of
# clk_pix's buffered tree that brings it nearest to 0.75 ns at the slow corner, and returns the
# names of the nets that changed. A candidate net is judged at its point nearest the buffer, its
# driver or one of its sinks, with the arrival and slew that the extraction gives there: the
# estimate is that arrival, plus 0.1 ns a millimetre from that point to the buffer, plus the
# buffer's own delay as it is now. A net whose slew at that point is over 0.195 ns is left out,
# since a slow edge lengthens the buffer's delay beyond the estimate (0.195 ns at the slow corner
# stands for the clock slew limit of 150 ps at the typical corner, as in the slew step). On the
# clean run at ca3ce4e, the estimate from the candidate's driver alone chose a net whose nearest
# sink lay 35 um from the buffer at a slew of 0.37 ns: it said 0.743 ns, and the extraction of the
# result gave 0.453 ns (0.2 ns more wire and 0.125 ns more buffer delay). A tap further off than the
# present one pays 0.2 ns a millimetre more in the choice, and a tap keeps its fanout within the
# limit of 8.
proc sram_taps_move {block srams} {
    set means [sram_register_means $srams]
    set register_mean [dict get $means slow]
    set target [expr {$register_mean - 0.75}]
    set taps [port_taps_list $block]
    set changed {}
    set retapped 0
    foreach inst [$block getInsts] {
        if {![string match *_clock_buffer [$inst getName]]} {
            continue
        }
        set leads [sram_buffer_leads $inst $means]
        set input [$inst findITerm A]
        set current [$input getNet]
        utl::info FLW 871 [format "%s: %s ahead of the registers (mean %.3f ns at the slow corner), tapped at %s." \
            [$inst getName] [sram_leads_text $leads] $register_mean [$current getName]]
        if {[sram_leads_inside $leads]} {
            continue
        }
        set pin_arrival [port_taps_arrival "[$inst getName]/X"]
        set cell_delay [expr {$pin_arrival - [port_taps_arrival "[$inst getName]/A"]}]
        lassign [clock_ends $current] driver sinks
        lassign [$input getAvgXY] ok buffer_x buffer_y
        lassign [$driver getAvgXY] ok x y
        set current_distance [expr {(abs($x - $buffer_x) + abs($y - $buffer_y)) / 1000.0}]
        set choice ""
        foreach tap $taps {
            lassign $tap net arrival
            lassign [clock_ends $net] tap_driver tap_sinks
            if {$net eq $current || [llength $tap_sinks] >= 8} {
                continue
            }
            lassign [$tap_driver getAvgXY] ok x y
            set distance [expr {(abs($x - $buffer_x) + abs($y - $buffer_y)) / 1000.0}]
            set point_arrival $arrival
            set point_distance $distance
            set point_slew [get_property [get_pins "[[$tap_driver getInst] getName]/X"] slew_max]
            foreach sink $tap_sinks {
                lassign [$sink getAvgXY] ok x y
                set sink_distance [expr {(abs($x - $buffer_x) + abs($y - $buffer_y)) / 1000.0}]
                set sink_name "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
                set sink_arrival [port_taps_arrival $sink_name]
                if {$sink_distance >= $point_distance || $sink_arrival eq ""} {
                    continue
                }
                set point_arrival $sink_arrival
                set point_distance $sink_distance
                set point_slew [get_property [get_pins $sink_name] slew_max]
            }
            if {$point_slew > 0.195} {
                continue
            }
            set estimate [expr {$point_arrival + 0.0001 * $point_distance + $cell_delay}]
            set miss [expr {abs($estimate - $target) + 0.0002 * max(0.0, $distance - $current_distance)}]
            if {$choice eq "" || $miss < $choice_miss} {
                set choice $net
                set choice_miss $miss
                set choice_estimate $estimate
            }
        }
        if {$choice eq "" || abs($choice_estimate - $target) >= abs($pin_arrival - $target)} {
            utl::warn FLW 872 "[$inst getName]: no tap brings it nearer to 0.75 ns."
            continue
        }
        lappend changed [$current getName] [$choice getName]
        $input disconnect
        $input connect $choice
        utl::info FLW 873 [format "%s: tap moved from %s to %s, %.3f ns ahead estimated at the slow corner." \
            [$inst getName] [$current getName] [$choice getName] [expr {$register_mean - $choice_estimate}]]
        incr retapped
    }
    utl::info FLW 874 "$retapped SRAM clock taps moved."
    return $changed
}

# Placement estimates under the extraction
# The resizer estimates the nets that it changes only when it has a source of estimates; with the
# extraction alone, a net that it split kept its old wire on the new stub and had none on the part
# that the new buffer drives. On the final database of the clean run at 64743d2, a buffer put on
# net15891 (seven loads over 1.5 mm) left that net with 0.000 pF of wire, and with placement
# estimates under the extraction it got 0.289 pF (0.222 pF extracted before). That run's repair
# steps had built fanout trees of sg13g2_buf_1 on pixel_input's advance net, ended at +0.10 ns on
# their own timing and gave -3.32 ns and -2.28 ns on the next extractions. So every net gets its
# placement estimate, the extraction replaces it, and the clock nets whose connections changed
# get their estimate back, since their extracted wire belongs to the old connections. The estimate
# comes after those changes, because the estimator refuses to start the resizer while nets
# changed under it wait for an estimate (EST-0104).
proc estimates_under_extraction {changed_clock_nets} {
    estimate_parasitics -placement
    read_spef -corner slow $::env(ECO_SPEF_DIR)/slow_1p08V_125C.spef
    read_spef -corner fast $::env(ECO_SPEF_DIR)/fast_1p32V_m40C.spef
    dict for {net_name one} $changed_clock_nets {
        est::estimate_parasitic_net [sta::find_net [string map {\\ {}} $net_name]]
    }
    utl::info FLW 919 "Placement estimates under the extraction; [dict size $changed_clock_nets] clock nets of the taps estimated again."
}

# Leads step: the SRAM clock leads on the extraction of the ECO's result. With every lead inside
# its window the step ends here and writes no database.
if {$::env(ECO_STEP) eq "leads"} {
    set means [sram_register_means $srams]
    set outside 0
    foreach inst [$block getInsts] {
        if {[string match *_clock_buffer [$inst getName]]} {
            set leads [sram_buffer_leads $inst $means]
            utl::info FLW 940 "[$inst getName]: [sram_leads_text $leads] ahead of the registers."
            if {![sram_leads_inside $leads]} {
                incr outside
            }
        }
    }
    if {$outside == 0} {
        utl::info FLW 941 "Every SRAM clock lead lies within 0.65 to 0.85 ns at the slow corner and 0.27 to 0.4 ns at the fast corner."
        exit 0
    }
    utl::info FLW 943 "$outside SRAM clock buffers have a lead outside the window."
    if {!$::env(ECO_LEADS_MOVE)} {
        utl::warn FLW 944 "The rounds that move taps have run out; $outside SRAM clock buffers stay outside the window."
        exit 0
    }
}

remove_fillers
global_route -start_incremental

# Cells as routed, so that only new and resized cells move in legalisation
set routed_master [dict create]
foreach inst [$block getInsts] {
    dict set routed_master $inst [$inst getMaster]
}

proc sink_centre {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] ok x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}

if {$::env(ECO_STEP) eq "drivers"} {
# Delay buffers above late branches of clk_pix's tree (flow/clock_balance.tcl), chosen on the
# sign-off extraction before any net changes here. The repair step moves the SRAM taps to the
# new mean afterwards.
source [file join [file dirname [info script]] clock_balance.tcl]
set balanced 0
foreach choice [clock_balance_choose $srams slow] {
    lassign $choice inst registers delay mean
    set name [$inst getName]
    dict unset routed_master $inst
    if {[clock_balance_bypass $inst]} {
        utl::info FLW 876 "$name taken out: $registers registers at [format %.3f $mean] ns on average, [format %.3f $delay] ns earlier."
        incr balanced
    } else {
        dict set routed_master $inst [$inst getMaster]
        utl::info FLW 876 "$name stays: its input net would pass the fanout limit."
    }
}
utl::info FLW 876 "$balanced delay buffers of clk_pix taken out."

# Leaf buffers far from their sinks
# The tree builder placed some buffers of gated trees at branch points in a channel, with all
# their sinks north of the banks, so that the net runs round the banks and its sinks see up to
# 0.4 ns of slew at the typical corner (0.42 ns at a register of the 904f5c8 block, on a branch
# net from the upper channel to the lower one). Such a net gets a buffer of the same size at the centre of
# its sinks, which then drives them over a short net.
set relocated 0
set twins 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    lassign [clock_ends $net] driver sinks
    if {$driver eq "" || ![llength $sinks] || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    # Only the registers far from the driver move to the relay, so that a branch's buffers keep
    # their place in the tree, and a leaf's near registers their short net.
    set registers [lmap iterm $sinks {expr {[[[$iterm getInst] getMaster] isSequential] ? $iterm : [continue]}}]
    if {![llength $registers]} {
        continue
    }
    lassign [$driver getAvgXY] ok driver_x driver_y
    set sinks [lmap iterm $registers {
        lassign [$iterm getAvgXY] ok x y
        expr {abs($x - $driver_x) + abs($y - $driver_y) >= 250000 ? $iterm : [continue]}
    }]
    if {![llength $sinks]} {
        continue
    }
    lassign [sink_centre $sinks] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) < 250000} {
        continue
    }
    # The far registers get a twin of the driver at their centre, fed from the driver's own input
    # net, so that they keep the driver's level in the tree. A relay driven by the net itself
    # adds a buffer level to them, and with 40 relays that took the skew at the slow corner from
    # 0.81 to 0.97 ns (run record "ECO touch-up"). A twin adds a sink to the input net, so where
    # that net has eight sinks already (the kit's fanout limit) the relay stays.
    set input_net [[[$driver getInst] findITerm A] getNet]
    set twin_fed 0
    if {$input_net ne "NULL"} {
        lassign [clock_ends $input_net] input_driver input_sinks
        set twin_fed [expr {$input_driver ne "" && [llength $input_sinks] < 8}]
    }
    set relay [odb::dbInst_create $block [[$driver getInst] getMaster] "eco_clock_relay_$relocated"]
    set relay_net [odb::dbNet_create $block "eco_clock_relay_net_$relocated"]
    $relay_net setSigType CLOCK
    $net setNonDefaultRule NULL
    if {$twin_fed} {
        $input_net setNonDefaultRule NULL
        [$relay findITerm A] connect $input_net
    } else {
        [$relay findITerm A] connect $net
    }
    [$relay findITerm X] connect $relay_net
    $relay setLocation $x $y
    $relay setPlacementStatus PLACED
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $relay_net
    }
    utl::info FLW 865 "[$net getName]: [llength $sinks] sinks [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / 1000}] um away moved to [$relay getName], fed from [expr {$twin_fed ? {the driver's input net} : {the net}}]."
    incr relocated
    incr twins $twin_fed
}
utl::info FLW 875 "$relocated relays, $twins of them fed from their driver's input net."

# Clock buffers over the fanout limit get a twin that takes half their sinks
set buffer_index 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    lassign [clock_ends $net] driver sinks
    if {$driver eq "" || [llength $sinks] <= 8} {
        continue
    }
    set buffer [$driver getInst]
    set master [$buffer getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
        utl::warn FLW 861 "[$net getName] drives [llength $sinks] sinks from [$master getName], which is no buffer."
        continue
    }
    set input_net [[$buffer findITerm A] getNet]
    set moved [lrange [lsort -command {apply {{a b} {
        expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}
    }}} $sinks] [expr {[llength $sinks] / 2}] end]
    set twin [odb::dbInst_create $block $master "eco_clock_split_$buffer_index"]
    # The new net is a clock net for the router, which then gives it Metal4 and Metal5 where it
    # drives no register. It stopped on such a net (GRT-0183) while the tree's non-default rule
    # was on the split net; the route stage takes that rule off every net now.
    set twin_net [odb::dbNet_create $block "eco_clock_split_net_$buffer_index"]
    $twin_net setSigType CLOCK
    $net setNonDefaultRule NULL
    [$twin findITerm A] connect $input_net
    [$twin findITerm X] connect $twin_net
    lassign [sink_centre $moved] x y
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $twin_net
    }
    utl::info FLW 862 "[$net getName]: [llength $sinks] sinks shared with [$twin getName]."
    incr buffer_index
}

# Clock nets whose sinks see too slow an edge get a stronger driver
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        set size [lindex [regexp -inline {^sg13g2_buf_(\d+)$} [$master getName]] 1]
        if {$size eq "" || $size >= 8} {
            continue
        }
        set worst 0.0
        foreach sink [$net getITerms] {
            if {[$sink isInputSignal]} {
                set pin [get_pins -quiet "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]
                if {[llength $pin]} {
                    set worst [expr {max($worst, [get_property $pin slew_max])}]
                }
            }
        }
        if {$worst > 0.22} {
            set stronger [[ord::get_db] findMaster sg13g2_buf_[expr {$size * 2}]]
            if {$stronger ne "NULL"} {
                [$iterm getInst] swapMaster $stronger
                utl::info FLW 863 "[[$iterm getInst] getName] to [$stronger getName], sink slew [format %.3f $worst] ns."
            }
        }
    }
}

# Tie cells of SRAM pins
# The placer left some tie cells of the banks' BIST inputs up to 110 um from their pin, where the
# tie's weak output misses the SRAM's slew limit of 0.38 ns at the fast corner. Each tie of an
# SRAM pin that stands more than 20 um off moves next to the pin and is legalised.
set moved_ties 0
foreach inst [$block getInsts] {
    if {![string match "sg13g2_tie*" [[$inst getMaster] getName]]} {
        continue
    }
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {$output eq "" || [$output getNet] eq "NULL"} {
        continue
    }
    set loads [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
        continue
    }
    lassign [[lindex $loads 0] getAvgXY] ok pin_x pin_y
    lassign [$inst getLocation] x y
    if {abs($pin_x - $x) + abs($pin_y - $y) < 20000} {
        continue
    }
    $inst setLocation $pin_x $pin_y
    dict unset routed_master $inst
    incr moved_ties
}
utl::info FLW 870 "$moved_ties tie cells of SRAM pins moved to their pins."

# Weak drivers of long nets
# Some crossbar and lane nets leave a channel and run round the banks' east end, and their
# drivers, as weak as an a22oi_1, see up to 0.6 pF. repair_design estimates such a net along its
# Steiner tree, which does not see the detour, and its own buffering of them failed (RSZ-0075).
# Each driver that the routed parasitics show over the slew or capacitance limit therefore gets a
# strong buffer at its output, which then drives the whole net.
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set violations [sta::redirect_string_end]
set weak_nets [dict create]
foreach line [split $violations "\n"] {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name]} {
        continue
    }
    # Reports give names with plain brackets, the database keeps them escaped
    set iterm [$block findITerm [string map {[ \\[ ] \\]} $pin_name]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
    }
    dict set weak_nets [[$iterm getNet] getName] 1
}
set buffered 0
foreach net_name [dict keys $weak_nets] {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]
        || [llength [$net getITerms]] > 9} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        continue
    }
    lassign [[$driver getInst] getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_8 -net [sta::find_net [string map {\\ {}} $net_name]] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name eco_drive_$buffered
    incr buffered
}
utl::info FLW 864 "$buffered weak drivers of long nets buffered."
}

if {$::env(ECO_STEP) eq "paths"} {
# Weak drivers on the setup paths that still miss
# On the final database of the run from the ECO repair step at e42339e one path missed setup at the
# slow corner, u_register_bridge.access_addr[3] to read_data[14] (-0.394 ns against its maximum
# delay of one clk_pix period): an o21ai_1 and a nand4_1 of the read multiplexer drive 90 fF and
# 94 fF at 1.36 ns and 1.77 ns of slew, which the repair step's estimates had not shown. On the
# sign-off extraction, each cell of drive strength 1 or 2 on a path that misses setup, whose
# output has more than 0.6 ns of slew, gets an sg13g2_buf_8 at its output that drives its net, as
# for the weak drivers of the first step. Strength 2 counts from the run at 26b2d22, whose one
# missing path (u_pixel_input.advance to pos_pixel[4], -0.039 ns) ran through an nand2_2 that
# drove 301 fF at 1.47 ns of slew. The step runs twice, each time on the extraction of the
# database before it (flow/flow.mk); where nothing misses, it passes its input on unchanged.
set weak_nets [dict create]
foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
        set iterm [$block findITerm [string map {[ \\[ ] \\]} [get_full_name $pin]]]
        if {$iterm eq "NULL" || ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"
            || ![regexp {_[12]$} [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        if {[get_property $pin slew_max] > 0.6} {
            dict set weak_nets [[$iterm getNet] getName] [$iterm getInst]
        }
    }
}
set buffered 0
dict for {net_name inst} $weak_nets {
    lassign [$inst getLocation] x y
    utl::info FLW 920 "[$inst getName] ([[$inst getMaster] getName]) on a failing path: $net_name buffered."
    insert_buffer -buffer_cell sg13g2_buf_8 -net [sta::find_net [string map {\\ {}} $net_name]] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name eco_path_$buffered
    incr buffered
}
utl::info FLW 921 "$buffered weak drivers on failing setup paths buffered."

# Hold on the extraction
# The repair step's hold repair works on estimates for the nets that its taps changed, and on the
# extraction of its result in the run at 49744c1 the scan path from u_pixel_input.entry[33] to
# entry[4] missed hold by 0.023 ns at the fast corner, between two port-register leaves that the
# step had moved. Each round therefore repairs hold with the repair step's margins on the
# extraction, the buffered nets and the new ones estimated again (as in the repair step).
set cells_before [llength [$block getInsts]]
estimate_parasitics -placement
read_spef -corner slow $::env(ECO_SPEF_DIR)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/fast_1p32V_m40C.spef
foreach inst [$block getInsts] {
    if {[dict exists $routed_master $inst]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            est::estimate_parasitic_net [sta::find_net [string map {\\ {}} [[$iterm getNet] getName]]]
        }
    }
}
repair_timing -hold -hold_margin 0.02 -setup_margin 0.1 -verbose
set hold_cells [expr {[llength [$block getInsts]] - $cells_before}]
utl::info FLW 927 "$hold_cells cells added by the hold repair."
if {!$buffered && !$hold_cells} {
    # Nothing to change: the routed input, with its fill, is the step's result
    file copy -force $::env(ECO_IN) $::env(ECO_OUT)
    exit
}
}

if {$::env(ECO_STEP) eq "slew"} {
# Slew on the extraction
# Detailed routing can take a net round a crowded channel, which no estimate shows: on the block
# of ca3ce4e the write-data net into A_DIN[61] of banks 2 and 3 ran 1,600 um west and back, and its
# sg13g2_buf_2 left 1.44 ns of slew at the SRAM pins against their limit of 0.595 ns. Each net with
# a load over its slew limit at the slow corner gets an sg13g2_buf_8 at its driver that drives the
# net, as for the weak drivers of the first step.
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set slew_nets [dict create]
foreach line [split $slew_report "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
        continue
    }
    set net [get_nets -of_objects [get_pins $pin_name]]
    foreach pin [get_pins -of_objects $net -filter "direction == output"] {
        dict set slew_nets [get_full_name $net] [get_full_name $pin]
    }
}
set buffered 0
dict for {net_name driver} $slew_nets {
    set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $driver]]]
    lassign [$inst getLocation] x y
    utl::info FLW 933 "$net_name over its slew limit: buffered after $driver."
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $net_name] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name eco_slew_$buffered
    incr buffered
}

# Register clock pins over the clock slew limit
# The limit of 150 ps holds at the typical corner, which this session does not load. On the
# extraction of ca3ce4e the worst pins read 164 ps there against 212 ps at the slow corner, so
# 0.195 ns at the slow corner stands for the limit. Such a pin is the far end of a net with sinks
# far apart, here a relay that clocks u_pixel_input.pix_in_ready and u_pixel_output.past_top
# 1,200 um apart. The pin, with any antenna diode within 20 um of it, moves to an sg13g2_buf_16
# beside the net's driver, so that each half of the net has a driver of its own.
set split 0
foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= 0.195} {
        continue
    }
    set iterm [$block findITerm [string map {[ \\[ ] \\]} [get_full_name $pin]]]
    set net [$iterm getNet]
    lassign [clock_ends $net] driver sinks
    lassign [$iterm getAvgXY] ok pin_x pin_y
    set moved [list $iterm]
    foreach other [$net getITerms] {
        if {[[[$other getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
            lassign [$other getAvgXY] ok x y
            if {abs($x - $pin_x) + abs($y - $pin_y) < 20000} {
                lappend moved $other
            }
        }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] "eco_clock_slew_$split"]
    set half [odb::dbNet_create $block "eco_clock_slew_net_$split"]
    $half setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $half
    foreach load $moved {
        $load connect $half
    }
    lassign [[$driver getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 934 "[get_full_name $pin] at [format %.3f [get_property $pin slew_max]] ns: [llength $moved] loads of [$net getName] moved to eco_clock_slew_$split."
    incr split
}

# Timing on the extraction, the changed nets estimated
estimate_parasitics -placement
read_spef -corner slow $::env(ECO_SPEF_DIR)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/fast_1p32V_m40C.spef
foreach inst [$block getInsts] {
    if {[dict exists $routed_master $inst]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
            est::estimate_parasitic_net [sta::find_net [string map {\\ {}} [[$iterm getNet] getName]]]
        }
    }
}
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.02 -setup_margin 0.1 -verbose
utl::info FLW 935 "$buffered nets buffered for slew, $split clock pins split off."
}

if {$::env(ECO_STEP) eq "repair"} {
# SRAM clock taps on the routed block (sram_taps_move, above), on the sign-off extraction after
# the relays. A tap that this step moves is chosen on estimates; the leads step, the last step of
# the ECO in the default build and with the trunk stage, measures every lead again on the
# extraction of the ECO's result and moves what lies outside.
set register_mean [dict get [sram_register_means $srams] slow]
set changed_clock_nets [dict create]
foreach net_name [sram_taps_move $block $srams] {
    dict set changed_clock_nets $net_name 1
}

# Leaf buffers of port registers (flow/port_taps.tcl), on the sign-off extraction: what the step
# at global route left over 0.3 ns from the mean, after the detailed route and the taps above. Here
# the ports are all those timed against clk_pix, the reset and the scan chains on clk_pix too,
# traced as in the functional mode.
set clk_pix_ports [get_ports {pix_in_* pix_out_* rst_pix_n scan_in[0] scan_in[1] scan_in[2] scan_in[3]
    scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_out[0] scan_out[1] scan_out[2] scan_out[3]
    scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
foreach net_name [port_taps_move $block $register_mean $clk_pix_ports 1 1] {
    dict set changed_clock_nets $net_name 1
}

# Placement estimates under the extraction (estimates_under_extraction, above)
estimates_under_extraction $changed_clock_nets

# Slew, capacitance and fanout of signal nets, then setup and hold
# Slew and capacitance keep a tenth of their limits and setup 0.1 ns, because the routes of the
# changed nets come out a little longer than their estimates (the block of 904f5c8 ended its ECO
# at -0.012 ns and one pin 0.6 fF over)
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -verbose
# Hold buffers keep 0.1 ns of setup slack on the paths they share, so that no delay cell lands
# on a net of a setup-critical path
repair_timing -hold -hold_margin 0.02 -setup_margin 0.1 -verbose
}

if {$::env(ECO_STEP) eq "leads"} {
# Leads step, for the SRAMs that the measurement above found outside the window: the taps move
# (sram_taps_move), and setup and hold are repaired with the slew step's margins on the paths that
# the new taps changed. Without a tap that brings an SRAM nearer, the step writes no database. The
# flow (flow/flow.mk) extracts the result and runs the step again, until every lead lies inside or
# the rounds run out.
set changed_clock_nets [dict create]
foreach net_name [sram_taps_move $block $srams] {
    dict set changed_clock_nets $net_name 1
}
if {![dict size $changed_clock_nets]} {
    utl::info FLW 942 "No tap brings an SRAM outside the window nearer; no database written."
    exit 0
}
estimates_under_extraction $changed_clock_nets
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.02 -setup_margin 0.1 -verbose
}

if {$::env(ECO_STEP) eq "repair"} {
# Strap ends
# The rail stacks of the first and last rows land on TopMetal1 up to 1.2 um beyond a strap's end,
# or just past it, which leaves a piece of TopMetal1 narrower than the layer's minimum width (TM1.a)
# or a gap under its minimum space (TM1.b) in the GDS. Each strap gets a patch of its own width
# that reaches over the landing.
set topmetal1 [[ord::get_db_tech] findLayer TopMetal1]
set patches 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps {}
    set landings {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                if {$via ne "NULL" && [$via getTopLayer] eq $topmetal1} {
                    lappend landings [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            } elseif {[$box getTechLayer] eq $topmetal1} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set patch_wire [odb::dbSWire_create $net ROUTED]
    foreach landing $landings {
        lassign $landing x0 y0 x1 y1
        set covered 0
        set beside ""
        foreach strap $straps {
            lassign $strap sx0 sy0 sx1 sy1
            if {$x0 >= $sx0 && $x1 <= $sx1 && $y0 >= $sy0 && $y1 <= $sy1} {
                set covered 1
            } elseif {$x0 >= $sx0 && $x1 <= $sx1 && $y1 > $sy0 - 1640 && $y0 < $sy1 + 1640} {
                set beside $strap
            }
        }
        if {$covered || $beside eq ""} {
            continue
        }
        lassign $beside sx0 sy0 sx1 sy1
        if {$y0 < $sy0} {
            odb::dbSBox_create $patch_wire $topmetal1 $sx0 $y0 $sx1 $sy0 STRIPE
            incr patches
        }
        if {$y1 > $sy1} {
            odb::dbSBox_create $patch_wire $topmetal1 $sx0 $sy1 $sx1 $y1 STRIPE
            incr patches
        }
    }
}
utl::info FLW 866 "$patches TopMetal1 strap ends patched over their rail stacks."
}

# Legalise, then route what changed
source [file join [file dirname [info script]] padding.tcl]

# Legalisation moves only new and resized cells and those short of their padding.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set moving [short_of_padding $block $site_width]
utl::info FLW 868 "[dict size $moving] cells short of their padding move in legalisation."
foreach inst [$block getInsts] {
    if {![dict exists $routed_master $inst] || [dict get $routed_master $inst] ne [$inst getMaster]} {
        dict set moving $inst 1
    }
}
legalise_with_padding $block $moving 869
# Padding is held by the rule script, which counts fill as free space, so only this check of the
# legalised cells, before fill, is reported here.
if {[catch {check_placement -verbose} message]} {
    utl::warn FLW 867 "check_placement after the ECO: $message"
}
global_route -end_incremental
set route_args {-droute_end_iter 64 -verbose 1}
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
}
# The antenna repair's diodes keep no padding. Trunks that this route took down to Metal2 or
# Metal3 where the new cells went in are routed again by the trunk stage (flow/trunk_stage.tcl),
# which the flow runs on this step's output: the trunk repair in this session
# (flow/clock_trunk_repair.tcl) followed the incremental route's guides, and on a copy of the
# ECO input of the clean run at 6530846 it left 52 of 53 places.
source [file join [file dirname [info script]] route_padding.tcl]
filler_placement $::env(FILL_CELLS)
global_connect

puts "After the ECO, with estimates on the changed nets:"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(ECO_OUT)
