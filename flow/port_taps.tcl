# Leaf buffers of port registers moved to other taps of clk_pix's tree
#
# The sign-off command holds the registers on port paths within 0.5 ns of the mean arrival of
# all registers at every corner. The tree builder balances all sinks alike and does not know
# which sinks are port registers. On the clean run at 64743d2 the ungated tree reached
# pixel_input's input registers over two long nets, 0.6 ns after the mean at the slow corner on
# the route stage's database and 0.7 ns after it at sign-off.
#
# port_taps_move moves the input of each leaf buffer (one that drives registers and the tree
# builder's dummy loads only) whose port registers lie more than 0.3 ns from the mean to the net
# of clk_pix's buffered tree that brings them nearest to the mean: the buffer's delay as it is
# now, plus 0.1 ns a millimetre for a longer input wire, which the choice pays twice. A tap keeps
# its fanout within the limit of 8. Port registers are the registers at the ends of the paths
# from the ports that the caller names and at the starts of those to them; clock gates are not
# registers here. Only
# leaf buffers of the buffered tree from the clk_pix port move, to nets of that same tree, so
# that no register leaves its clock gate.
#
# The step runs at global route (flow/global_route_post.tcl), so that the route stage routes the
# changed tree nets with the other trunks on Metal4 and Metal5, and again in the ECO's repair step
# (flow/eco.tcl) on the sign-off extraction, for what is still over. At global route the ports are
# the pixel ports (those that the constraints time against clk_pix with input and output delays).
# In the ECO they are all the ports timed against clk_pix: the pixel ports, rst_pix_n and the
# scan ports of the chains on clk_pix, traced with scan_en and test_mode low, as the sign-off
# command's functional mode has them. On the clean run at 7c028c3 the two registers of the clk_pix
# reset synchroniser, on paths from rst_pix_n, were the only port registers over the command's
# 0.5 ns. The caller loads the timing with clock arrivals (the constraints' ::clock_arrival) and
# sources this file.

# Arrival of clk_pix at a pin at the slow corner, or "" where it has none
proc port_taps_arrival {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        return ""
    }
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrivals clk_pix slow]} {
        return ""
    }
    sta::time_sta_ui [dict get $arrivals clk_pix slow]
}

# Driver and sinks of a clock net, antenna diodes left out
proc clock_ends {net} {
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
            lappend sinks $iterm
        }
    }
    list $driver $sinks
}

# Port that drives a net of the tree through buffers alone (not through a clock gate or an
# SRAM's clock buffer), or ""
proc port_taps_buffered_from {net} {
    while {![llength [$net getBTerms]]} {
        lassign [clock_ends $net] driver sinks
        if {$driver eq "" || [[$driver getMTerm] getName] ne "X"
            || [string match *_clock_buffer [[$driver getInst] getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

# Names of the clock nets from a net up to the clock port, through buffers and clock gates alike,
# as a dict
proc port_taps_ancestors {net} {
    set found [dict create]
    while {$net ne "NULL" && ![llength [$net getBTerms]] && ![dict exists $found [$net getName]]} {
        dict set found [$net getName] 1
        lassign [clock_ends $net] driver sinks
        if {$driver eq ""} {
            break
        }
        set input ""
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set input [$iterm getNet]
            }
        }
        if {$input eq ""} {
            break
        }
        set net $input
    }
    return $found
}

# The nets of clk_pix's buffered tree, each as {net arrival x y} of its driving buffer
proc port_taps_list {block} {
    set taps {}
    foreach inst [$block getInsts] {
        set output [$inst findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"
            || [port_taps_buffered_from [$output getNet]] ne "clk_pix"} {
            continue
        }
        set arrival [port_taps_arrival "[$inst getName]/X"]
        if {$arrival ne ""} {
            lappend taps [list [$output getNet] $arrival {*}[$inst getLocation]]
        }
    }
    return $taps
}

# The flop of a timing pin, or "" for a port, a clock gate or a combinational cell
proc port_taps_register_of {pin} {
    if {$pin eq "NULL" || $pin eq ""} {
        return ""
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || ![[$inst getMaster] isSequential] || [$inst findITerm GCLK] ne "NULL"} {
        return ""
    }
    return $inst
}

# Moves the leaf buffers; returns the names of the tree nets whose loads changed. Messages
# FLW-0914 to FLW-0918.
# With loaded set, a tap is judged also by the port registers already below it, which the new
# branch's load makes later; the ECO sets it, and global route keeps the step as it was on the
# clean run at 7c028c3, so that the stages up to the route stage stay that run's.
proc port_taps_move {block register_mean ports functional loaded} {
    set taps [port_taps_list $block]
    set port_registers [dict create]
    # The flow's constraints leave scan_en and test_mode free, and through test_mode's reset
    # bypass every register lies on a path from rst_pix_n. With functional set, both are held
    # low while the paths are traced, as in the sign-off command's functional mode.
    set test_ports [get_ports {scan_en test_mode}]
    if {$functional} {
        set_case_analysis 0 $test_ports
    }
    foreach port $ports {
        if {[get_property $port direction] eq "input"} {
            set paths [find_timing_paths -from $port -path_delay max -group_path_count 1000 -endpoint_path_count 1]
        } else {
            set paths [find_timing_paths -to $port -path_delay max -group_path_count 1000 -endpoint_path_count 1]
        }
        foreach path_end $paths {
            if {[$path_end is_unconstrained]} {
                continue
            }
            # One end of the path is the port, the other the register
            set pins [[$path_end path] pins]
            foreach pin [list [lindex $pins 0] [lindex $pins end]] {
                set inst [port_taps_register_of $pin]
                if {$inst ne ""} {
                    dict set port_registers $inst 1
                }
            }
        }
    }
    if {$functional} {
        unset_case_analysis $test_ports
        # The search's arrivals are stale once the case analysis changes, until timing is updated
        sta::worst_slack_cmd max
    }
    set leaves [dict create]
    # {register {arrival ancestors}}: every port register with an arrival, for the load that a
    # moved leaf adds to the tap net above it
    set above [dict create]
    set clock_pins [dict create]
    dict for {inst one} $port_registers {
        set clock_pin ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
                set clock_pin $iterm
            }
        }
        if {$clock_pin eq ""} {
            continue
        }
        set arrival [port_taps_arrival "[$inst getName]/[[$clock_pin getMTerm] getName]"]
        lassign [clock_ends [$clock_pin getNet]] driver sinks
        if {$arrival eq ""} {
            continue
        }
        dict set above $inst [list $arrival [port_taps_ancestors [$clock_pin getNet]]]
        dict set clock_pins $inst $clock_pin
        if {$driver eq "" || [[$driver getMTerm] getName] ne "X"} {
            continue
        }
        dict lappend leaves [$driver getInst] $arrival
    }
    utl::info FLW 914 "[dict size $port_registers] port registers of clk_pix on [dict size $leaves] leaf buffers."
    set changed [dict create]
    set moved 0
    # Wire (um) that the moves so far have added to each tap net
    set added [dict create]
    set moved_leaves [dict create]
    dict for {inst arrivals} $leaves {
        set output_net [[$inst findITerm X] getNet]
        lassign [clock_ends $output_net] driver sinks
        # A leaf drives registers and the tree builder's dummy loads (clkload*, whose outputs are
        # open), and no cell that drives a clock net further
        set leaf 1
        foreach iterm $sinks {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
                    set leaf 0
                }
            }
        }
        set worst [tcl::mathfunc::max {*}[lmap arrival $arrivals {expr {abs($arrival - $register_mean)}}]]
        if {!$leaf || $worst <= 0.3 || [port_taps_buffered_from [[$inst findITerm A] getNet]] ne "clk_pix"} {
            continue
        }
        set pin_arrival [port_taps_arrival "[$inst getName]/X"]
        set input [$inst findITerm A]
        set current [$input getNet]
        lassign [clock_ends $current] current_driver current_sinks
        if {$pin_arrival eq "" || $current_driver eq ""} {
            continue
        }
        set current_arrival [port_taps_arrival "[[$current_driver getInst] getName]/X"]
        if {$current_arrival eq ""} {
            continue
        }
        set delay [expr {$pin_arrival - $current_arrival}]
        lassign [$inst getLocation] buffer_x buffer_y
        lassign [[$current_driver getInst] getLocation] x y
        set current_distance [expr {(abs($x - $buffer_x) + abs($y - $buffer_y)) / 1000.0}]
        set choice ""
        foreach tap $taps {
            lassign $tap net arrival x y
            lassign [clock_ends $net] tap_driver tap_sinks
            if {$net eq $current || $net eq $output_net || [llength $tap_sinks] >= 8} {
                continue
            }
            set distance [expr {(abs($x - $buffer_x) + abs($y - $buffer_y)) / 1000.0}]
            set shift [expr {$arrival + $delay + 0.0001 * max(0.0, $distance - $current_distance) - $pin_arrival}]
            set miss [tcl::mathfunc::max {*}[lmap a $arrivals {expr {abs($a + $shift - $register_mean)}}]]
            # The new branch loads the tap net, and every port register below it comes later:
            # 0.1 ns a millimetre of added wire. On the run at 26b2d22 a leaf moved 0.8 mm onto
            # clknet_2_0_0_clk_pix_regs added 99 fF to it and 0.08 ns to the registers of its
            # subtree, and a port register there, u_pixel_output.strip_done, came out 0.630 ns
            # after the mean.
            set load [expr {0.0001 * ($distance + ([dict exists $added [$net getName]] ? [dict get $added [$net getName]] : 0.0))}]
            if {$loaded} {
                dict for {register entry} $above {
                    lassign $entry a nets
                    if {[dict exists $nets [$net getName]] && ![dict exists $nets [$output_net getName]]} {
                        set miss [expr {max($miss, abs($a + $load - $register_mean))}]
                    }
                }
            }
            set score [expr {$miss + 0.0001 * max(0.0, $distance - $current_distance)}]
            if {$choice eq "" || $score < $choice_score} {
                set choice $net
                set choice_score $score
                set choice_miss $miss
            }
        }
        utl::info FLW 915 [format "%s: %d port registers up to %.3f ns from the mean (%.3f ns), tapped at %s." \
            [$inst getName] [llength $arrivals] $worst $register_mean [$current getName]]
        if {$choice eq "" || $choice_miss >= $worst} {
            utl::warn FLW 916 "[$inst getName]: no tap brings its port registers nearer to the mean."
            continue
        }
        dict set changed [$current getName] 1
        dict set changed [$choice getName] 1
        lassign [clock_ends $choice] choice_driver choice_sinks
        lassign [[$choice_driver getInst] getLocation] x y
        dict set added [$choice getName] [expr {([dict exists $added [$choice getName]] ? [dict get $added [$choice getName]] : 0.0)
            + (abs($x - $buffer_x) + abs($y - $buffer_y)) / 1000.0}]
        $input disconnect
        $input connect $choice
        utl::info FLW 917 [format "%s: tap moved from %s to %s, port registers up to %.3f ns from the mean estimated." \
            [$inst getName] [$current getName] [$choice getName] $choice_miss]
        dict set moved_leaves $inst 1
        incr moved
    }
    utl::info FLW 918 "$moved leaf buffers of port registers moved."
    if {$loaded} {
        foreach net_name [port_taps_move_registers $register_mean $taps $above $clock_pins $moved_leaves $added] {
            dict set changed $net_name 1
        }
    }
    return [dict keys $changed]
}

# Port registers over 0.3 ns from the mean whose clock net is no leaf's (it drives buffers of the
# tree as well), or whose leaf found no tap: the register's own clock pin moves to the net of the
# buffered tree that brings it nearest to the mean, with the same estimates as a leaf's move. On
# the run at 26b2d22 u_pixel_output.strip_done hung on clknet_3_0_1_clk_pix_regs, a net of the
# third level that drives two buffers as well, 0.630 ns after the mean at the slow corner (0.556
# ns on the clean run at 7c028c3), where the leaf moves could not reach it. Only the ECO runs
# this, since the repair after it times the paths of the moved register again. Returns the names
# of the nets whose loads changed. Messages FLW-0924 to FLW-0926.
proc port_taps_move_registers {register_mean taps above clock_pins moved_leaves added} {
    set changed [dict create]
    set moved 0
    dict for {inst entry} $above {
        lassign $entry own_arrival own_nets
        set worst [expr {abs($own_arrival - $register_mean)}]
        set clock_pin [dict get $clock_pins $inst]
        set current [$clock_pin getNet]
        lassign [clock_ends $current] current_driver current_sinks
        if {$worst <= 0.3 || $current_driver eq "" || [dict exists $moved_leaves [$current_driver getInst]]
            || [port_taps_buffered_from $current] ne "clk_pix"} {
            continue
        }
        set current_arrival [port_taps_arrival "[[$current_driver getInst] getName]/X"]
        if {$current_arrival eq ""} {
            continue
        }
        lassign [$inst getLocation] register_x register_y
        lassign [[$current_driver getInst] getLocation] x y
        set current_distance [expr {(abs($x - $register_x) + abs($y - $register_y)) / 1000.0}]
        set choice ""
        foreach tap $taps {
            lassign $tap net arrival x y
            lassign [clock_ends $net] tap_driver tap_sinks
            if {$net eq $current || [llength $tap_sinks] >= 8} {
                continue
            }
            set distance [expr {(abs($x - $register_x) + abs($y - $register_y)) / 1000.0}]
            set estimate [expr {$arrival + max(0.0, $own_arrival - $current_arrival + 0.0001 * ($distance - $current_distance))}]
            set miss [expr {abs($estimate - $register_mean)}]
            set load [expr {0.0001 * ($distance + ([dict exists $added [$net getName]] ? [dict get $added [$net getName]] : 0.0))}]
            dict for {register other} $above {
                lassign $other a nets
                if {$register ne $inst && [dict exists $nets [$net getName]]} {
                    set miss [expr {max($miss, abs($a + $load - $register_mean))}]
                }
            }
            set score [expr {$miss + 0.0001 * max(0.0, $distance - $current_distance)}]
            if {$choice eq "" || $score < $choice_score} {
                set choice $net
                set choice_score $score
                set choice_miss $miss
                set choice_distance $distance
            }
        }
        utl::info FLW 924 [format "%s: port register %.3f ns from the mean (%.3f ns), clocked from %s." \
            [$inst getName] $worst $register_mean [$current getName]]
        if {$choice eq "" || $choice_miss >= $worst} {
            utl::warn FLW 925 "[$inst getName]: no tap brings it nearer to the mean."
            continue
        }
        dict set changed [$current getName] 1
        dict set changed [$choice getName] 1
        dict set added [$choice getName] [expr {([dict exists $added [$choice getName]] ? [dict get $added [$choice getName]] : 0.0)
            + $choice_distance}]
        $clock_pin disconnect
        $clock_pin connect $choice
        utl::info FLW 926 [format "%s: clock moved from %s to %s, %.3f ns from the mean estimated." \
            [$inst getName] [$current getName] [$choice getName] $choice_miss]
        incr moved
    }
    utl::info FLW 926 "$moved port registers moved to other taps."
    return [dict keys $changed]
}
