# Insertion delay and skew of both clocks at one corner, and the SRAM taps' lead
#
# Environment: CLOCK_DB (database), CLOCK_CORNER (slow, typ or fast), CLOCK_SPEF (optional
# extracted parasitics; without it the wires are estimated from placement). Exits with 1 on a
# clock without registers, a register clock pin without an arrival, or an SRAM clock pin that
# does not lead the registers by 0.6 to 0.9 ns at the slow corner or 0.27 to 0.4 ns at the fast one.
source /opt/signoff/sdc.tcl

set corner $::env(CLOCK_CORNER)
source [file join [file dirname [info script]] corners.tcl]
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

# Design and views
read_clock_database $corner

set failures 0
proc fail {message} {
    upvar #0 failures failures
    incr failures
    puts "FAIL: $message"
}

# Register arrivals
set latencies [::clock_arrival::latencies $srams]
set clocked {}
dict for {clock pins} $latencies {
    dict for {pin corners} $pins {
        dict set clocked $pin 1
    }
}
set unclocked 0
foreach pin [sta::all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] in $srams} continue
    if {[::clock_arrival::active_edge [lindex [$pin vertices] 0]] ne "" && ![dict exists $clocked $pin]} {
        incr unclocked
    }
}
if {$unclocked} {
    fail "$unclocked register clock pins have no clock arrival"
}

puts [format "%-8s %-6s %8s %10s %10s %10s %10s" clock corner sinks "min (ns)" "mean (ns)" "max (ns)" "skew (ns)"]
set means {}
foreach clock {clk_pix clk_reg} {
    if {![dict exists $latencies $clock]} {
        fail "$clock reaches no register"
        continue
    }
    set times {}
    dict for {pin corners} [dict get $latencies $clock] {
        dict for {name time} $corners {
            lappend times [sta::time_sta_ui $time]
        }
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set means $clock $mean
    puts [format "%-8s %-6s %8d %10.3f %10.3f %10.3f %10.3f" $clock $corner [llength $times] $low $mean $high [expr {$high - $low}]]
}

# SRAM taps against the pixel registers' mean
if {[dict exists $means clk_pix]} {
    set register_mean [dict get $means clk_pix]
    # the floorplan document's clock budget; it gives no range at the typical corner
    set lead_budget {slow {0.6 0.9} fast {0.27 0.4}}
    set taps 0
    puts [format "%-40s %10s %10s" "SRAM clock pin" "arrival" "lead (ns)"]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $srams} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] ni {A_CLK B_CLK}} continue
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            set vertex [lindex [[get_pins $name] vertices] 0]
            set arrivals [::clock_arrival::at_vertex $vertex rise 1]
            if {![dict exists $arrivals clk_pix]} {
                fail "$name has no clk_pix arrival"
                continue
            }
            set arrival [sta::time_sta_ui [lindex [dict values [dict get $arrivals clk_pix]] 0]]
            set lead [expr {$register_mean - $arrival}]
            incr taps
            puts [format "%-40s %10.3f %10.3f" $name $arrival $lead]
            if {[dict exists $lead_budget $corner]} {
                lassign [dict get $lead_budget $corner] low high
                if {$lead < $low || $lead > $high} {
                    fail "$name leads the registers by [format %.3f $lead] ns, outside $low to $high ns"
                }
            }
        }
    }
    if {$taps != 11} {
        fail "$taps SRAM clock pins found, 11 expected"
    }
}

if {$failures} {
    puts "CLOCK FAIL"
    exit 1
}
puts "CLOCK PASS"
