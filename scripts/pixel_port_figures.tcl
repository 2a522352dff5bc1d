# Pixel port figures of the integration notes at one corner
#
# Environment: PORT_DB, PORT_CORNER (slow, typ or fast), PORT_SPEF (the sign-off extraction of that
# corner), or PORT_ESTIMATE=1 to time placement estimates on a database without extraction.
source [file join [file dirname [info script]] corners.tcl]

proc environment {name} {
    expr {[info exists ::env($name)] ? $::env($name) : ""}
}

set missing 0
proc not_measured {message} {
    incr ::missing
    puts "NOT_MEASURED $message"
}

# Inputs
set corner [environment PORT_CORNER]
if {$corner ni {slow typ fast}} {
    not_measured "corner \"$corner\" is none of slow, typ and fast"
    exit 1
}
set database [environment PORT_DB]
if {![file isfile $database]} {
    not_measured "$corner: database \"$database\" does not exist"
    exit 1
}
set spef [environment PORT_SPEF]
if {$spef eq "" && [environment PORT_ESTIMATE] ne "1"} {
    not_measured "$corner: no extraction given in PORT_SPEF"
    exit 1
}
if {$spef ne ""} {
    if {![file isfile $spef]} {
        not_measured "$corner: extraction $spef does not exist"
        exit 1
    }
    if {[file size $spef] == 0} {
        not_measured "$corner: extraction $spef is empty"
        exit 1
    }
    # An extraction older than the database may be of an earlier layout of the same netlist, and
    # would then annotate every net without complaint.
    if {[file mtime $spef] < [file mtime $database]} {
        not_measured "$corner: extraction $spef is older than $database"
        exit 1
    }
}

# Design and views
read_corner_libraries $corner
read_db $database
# Placement estimates serve a placed database, whose clock nets have no tree yet, so the clocks
# stay ideal there.
set ::clock_tree_built [expr {$spef ne ""}]

# Parasitics
# The extraction is read before the SDC, so that at_mean_arrival picks its reference register on
# the extracted tree, and again after it, because the timer keeps the nets it reduced on the first
# read and would miss the SDC's output loads. The sign-off command reads it the same way.
proc read_parasitics {spef} {
    if {$spef eq ""} {
        estimate_parasitics -placement
        return
    }
    if {[catch {read_spef $spef} message]} {
        not_measured "$::corner: extraction $spef could not be read: $message"
        exit 1
    }
}
if {$spef eq ""} {
    source [file join [file dirname [info script]] .. flow set_rc.tcl]
}
read_parasitics $spef

# Functional constraints
read_sdc [file join [file dirname [info script]] .. constraints potoroo_seg.func.sdc]
if {![namespace exists ::clock_arrival]} {
    source /opt/signoff/sdc.tcl
}

# Timer settings of the sign-off session, so that the block's worst slack compares with its own
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_parasitics $spef

# Annotation
# Unused SRAM outputs drive no load and are never annotated, so only drivers with loads count.
proc has_loads {pin} {
    set pins [$pin connected_pin_iterator]
    set loads 0
    while {[$pins has_next]} {
        if {[[$pins next] is_load]} {
            incr loads
        }
    }
    $pins finish
    return $loads
}
if {$spef ne ""} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set unannotated {}
    foreach line [split $annotation \n] {
        if {![string match " *" $line]} continue
        set name [string trim $line]
        set pin [get_pins -quiet $name]
        if {$pin eq "" || [has_loads $pin]} {
            lappend unannotated $name
        }
    }
    if {[llength $unannotated]} {
        not_measured "$corner: extraction $spef leaves [llength $unannotated] loaded drivers unannotated, [lindex $unannotated 0] first"
        exit 1
    }
}

# Worst path of each port in a group, as {slack arrival port} ranked by slack, or nothing when a
# port has no constrained path
proc port_paths {direction ports side group} {
    if {![llength $ports]} {
        not_measured "$::corner: $group matches no port"
        return {}
    }
    set found {}
    set complete 1
    foreach port $ports {
        set name [get_full_name $port]
        set path [lindex [find_timing_paths $direction $port -path_delay $side -sort_by_slack] 0]
        if {$path eq ""} {
            not_measured "$::corner: $name has no constrained [dict get {max setup min hold} $side] path"
            set complete 0
            continue
        }
        lappend found [list [sta::time_sta_ui [$path slack]] [sta::time_sta_ui [$path data_arrival_time]] $name]
    }
    if {!$complete} {
        return {}
    }
    return [lsort -real -index 0 $found]
}

# Table rows as {figure ns port}
set rows {}
proc add_row {figure value {port ""}} {
    if {$value ne ""} {
        set value [format %.3f $value]
    } else {
        set value -
    }
    lappend ::rows [list $figure $value $port]
}

# Notch-side outputs
set outputs [get_ports -quiet -filter "direction == output" pix_out_*]
set output_setup [port_paths -to $outputs max pix_out_*]
set output_hold [port_paths -to $outputs min pix_out_*]
set latest [lindex [lsort -real -decreasing -index 1 $output_setup] 0]
set earliest [lindex [lsort -real -index 1 $output_hold] 0]
add_row "pix_out_* latest arrival" [lindex $latest 1] [lindex $latest 2]
add_row "pix_out_* earliest arrival" [lindex $earliest 1] [lindex $earliest 2]

# Register mean of clk_pix, without the SRAMs as in the clock report
# An ideal clock is taken at 0, because the timer still carries the delays of its nets to the
# registers' clock pins, and the latencies would count them.
set mean ""
if {![get_property [get_clocks clk_pix] is_propagated]} {
    set mean 0.0
} else {
    set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
    set latencies [::clock_arrival::latencies $srams]
    if {[dict exists $latencies clk_pix]} {
        set times {}
        dict for {pin corners} [dict get $latencies clk_pix] {
            dict for {name time} $corners {
                lappend times [sta::time_sta_ui $time]
            }
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    } else {
        not_measured "$corner: clk_pix reaches no register"
    }
}
add_row "clk_pix register mean" $mean
set after_mean ""
if {$mean ne "" && $earliest ne ""} {
    set after_mean [expr {[lindex $earliest 1] - $mean}]
}
add_row "pix_out_* earliest after the mean" $after_mean [lindex $earliest 2]

add_row "pix_out_* setup slack" [lindex $output_setup 0 0] [lindex $output_setup 0 2]
add_row "pix_out_* hold slack" [lindex $output_hold 0 0] [lindex $output_hold 0 2]

# Ready input of the notch side
foreach {side figure} {max setup min hold} {
    set worst [lindex [port_paths -from [get_ports -quiet -filter "direction == input" pix_out_ready] $side pix_out_ready] 0]
    add_row "pix_out_ready $figure slack" [lindex $worst 0] [lindex $worst 2]
}

# West inputs
set inputs [get_ports -quiet -filter "direction == input" pix_in_*]
foreach {side figure} {max setup min hold} {
    set worst [lindex [port_paths -from $inputs $side pix_in_*] 0]
    add_row "pix_in_* $figure slack" [lindex $worst 0] [lindex $worst 2]
}

# pix_in_ready leaves from the west edge with the outputs' budget, so it gets rows of its own and
# stays out of the notch-side figures.
foreach {side figure} {max setup min hold} {
    set worst [lindex [port_paths -to [get_ports -quiet -filter "direction == output" pix_in_ready] $side pix_in_ready] 0]
    add_row "pix_in_ready $figure slack" [lindex $worst 0] [lindex $worst 2]
}

# Whole block
add_row "block worst setup slack" [worst_slack -max]
add_row "block worst hold slack" [worst_slack -min]

# Table
if {$spef eq ""} {
    puts "ESTIMATE $corner: placement parasitics from flow/set_rc.tcl and ideal clocks, not the sign-off extraction"
}
puts [format "%-6s %-36s %8s  %s" corner figure ns port]
foreach row $rows {
    puts [string trimright [format "%-6s %-36s %8s  %s" $corner {*}$row]]
}

if {$missing} {
    exit 1
}
