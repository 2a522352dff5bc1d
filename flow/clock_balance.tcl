# Delay buffers of clk_pix's tree chosen for removal on the routed block
#
# The tree builder balances the clock gates' branches against each other with delay buffers
# (delaybuf_*), on its own wire estimates. Routed, a few nets of the ungated tree run round the
# banks, where the estimate sees a straight wire: on the route stage's database of b2c64a5, with
# the sign-off command's extraction, clknet_2_0_2_clk_pix took 0.36 ns against 0.21 ns estimated
# and clknet_leaf_15_clk_pix 0.34 ns against 0.22 ns, while the tree's nets differed by 0.001 ns
# on average. Each gate's registers stayed within about 0.1 ns of each other, but the gates'
# means spread from 2.69 to 3.33 ns, and the branches below those nets came out late.
#
# clock_balance_choose reads the arrivals of the session's timing (the caller loads the routed
# parasitics) and walks the tree from the clock port. Going down, it takes a delay buffer out
# when the registers below it arrive on average later than the median register by at least 0.6
# of the buffer's own delay (from its input to its load pins), and none of them would then
# arrive earlier than the earliest register does now. The delay is subtracted from those
# registers before the buffers below are judged. It only chooses: clock_balance_bypass then
# joins a chosen buffer's loads to its input net, where the input net keeps within the kit's
# fanout limit of 8.

# The sign-off command's clock arrivals, which the constraints read too; the flow's stages after
# the tree read the written constraints, without them
if {![namespace exists ::clock_arrival]} {
    source /opt/signoff/sdc.tcl
}

proc clock_balance_arrival {pin_name corner} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        return ""
    }
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrivals clk_pix $corner]} {
        return ""
    }
    sta::time_sta_ui [dict get $arrivals clk_pix $corner]
}

# Loads of a clock net: input pins other than antenna diodes
proc clock_balance_loads {net} {
    lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL" ? $iterm : [continue]}
    }
}

# Output net of a buffer or clock gate in the tree, or "" for a sink
proc clock_balance_child {inst} {
    foreach name {X GCLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

# Returns the delay buffers to take out, top first, each as {instance registers delay mean}
proc clock_balance_choose {srams corner} {
    set block [ord::get_db_block]
    # Register arrivals
    set arrival [dict create]
    dict for {pin corners} [dict get [::clock_arrival::latencies $srams] clk_pix] {
        if {![dict exists $corners $corner]} {
            continue
        }
        set name [get_full_name $pin]
        set slash [string last / $name]
        set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]]
        if {$inst eq "NULL"} {
            utl::error FLW 877 "Register $name is not in the database."
        }
        dict set arrival $inst [sta::time_sta_ui [dict get $corners $corner]]
    }
    set times [lsort -real [dict values $arrival]]
    if {![llength $times]} {
        utl::error FLW 878 "No register arrival of clk_pix at the $corner corner."
    }
    set median [lindex $times [expr {[llength $times] / 2}]]
    set earliest [lindex $times 0]

    # The tree in breadth-first order from the port, and each delay buffer's registers
    set port [$block findBTerm clk_pix]
    set order {}
    set parent [dict create]
    set frontier [list [$port getNet]]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            foreach iterm [clock_balance_loads $net] {
                set inst [$iterm getInst]
                set child [clock_balance_child $inst]
                if {$child eq "" || [dict exists $parent $inst]} {
                    continue
                }
                dict set parent $inst $net
                lappend order $inst
                lappend next $child
            }
        }
        set frontier $next
    }
    set below [dict create]
    foreach inst [lreverse $order] {
        set registers {}
        foreach iterm [clock_balance_loads [clock_balance_child $inst]] {
            set load [$iterm getInst]
            if {[dict exists $arrival $load]} {
                lappend registers $load
            } elseif {[dict exists $below $load]} {
                lappend registers {*}[dict get $below $load]
            }
        }
        dict set below $inst $registers
    }

    set shift [dict create]
    set chosen {}
    foreach inst $order {
        if {![string match delaybuf_* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]
            || ![llength [dict get $below $inst]]} {
            continue
        }
        set input [clock_balance_arrival "[$inst getName]/A" $corner]
        set output [clock_balance_child $inst]
        set loads [clock_balance_loads $output]
        set reached {}
        foreach iterm $loads {
            set time [clock_balance_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $corner]
            if {$time ne ""} {
                lappend reached $time
            }
        }
        if {$input eq "" || ![llength $reached]} {
            continue
        }
        set delay [expr {[tcl::mathfunc::max {*}$reached] - $input}]
        set sum 0.0
        set low ""
        set registers [dict get $below $inst]
        foreach register $registers {
            set time [expr {[dict get $arrival $register] - ([dict exists $shift $register] ? [dict get $shift $register] : 0.0)}]
            set sum [expr {$sum + $time}]
            set low [expr {$low eq "" ? $time : min($low, $time)}]
        }
        set mean [expr {$sum / [llength $registers]}]
        if {$mean - $median < 0.6 * $delay || $low - $delay < $earliest} {
            continue
        }
        # The input net takes the buffer's loads in its place
        set input_loads [llength [clock_balance_loads [dict get $parent $inst]]]
        if {$input_loads - 1 + [llength $loads] > 8} {
            continue
        }
        foreach register $registers {
            dict set shift $register [expr {([dict exists $shift $register] ? [dict get $shift $register] : 0.0) + $delay}]
        }
        lappend chosen [list $inst [llength $registers] $delay $mean]
    }
    utl::info FLW 879 "clk_pix registers at the $corner corner: earliest [format %.3f $earliest] ns, median [format %.3f $median] ns, latest [format %.3f [lindex $times end]] ns; [llength $chosen] delay buffers to take out."
    return $chosen
}

# Joins a buffer's loads to its input net and removes the buffer and its output net; returns 0
# and leaves the buffer where the input net would pass the fanout limit of 8
proc clock_balance_bypass {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {[llength [clock_balance_loads $input]] - 1 + [llength [clock_balance_loads $output]] > 8} {
        return 0
    }
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} {
            continue
        }
        $iterm disconnect
        $iterm connect $input
    }
    $input setNonDefaultRule NULL
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    return 1
}
