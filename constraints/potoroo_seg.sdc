# Potoroo-SEG constraints, read alone by the flow and through a mode file by sign-off
#
# Read alone, the clocks run at functional speed and scan_en and test_mode stay free,
# so that the flow times the shift paths and repairs their hold.

if {![info exists pix_period]} {
    set pix_period 8.474
    set reg_period 20.0
}

# Pixel clock
create_clock -name clk_pix -period $pix_period [get_ports clk_pix]

# Register clock
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]

# Both clocks
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test mode
if {[info exists test_value]} {
    # scan_en and test_mode are static within a mode: low in functional use, high through scan shift
    set_case_analysis $test_value [get_ports {scan_en test_mode}]
}

# Port drivers and loads
if {![info exists no_port_drivers]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# Port budgets count from the registers' mean clock arrival once the tree is built
source /opt/signoff/sdc.tcl

# Pixel ports
set pixel_inputs [get_ports {pix_in_valid pix_in_data[*] pix_in_line_start pix_in_line_end
    pix_in_strip_start pix_in_strip_end pix_out_ready}]
set pixel_outputs [get_ports {pix_in_ready pix_out_valid pix_out_data[*] pix_out_class[*]
    pix_out_line_start pix_out_line_end pix_out_strip_start pix_out_strip_end}]
set pixel_clock [at_mean_arrival clk_pix]
set_input_delay {*}$pixel_clock -max 3.4 $pixel_inputs
set_input_delay {*}$pixel_clock -min 0.0 $pixel_inputs
set_output_delay {*}$pixel_clock -max 3.8 $pixel_outputs
set_output_delay {*}$pixel_clock -min 0.0 $pixel_outputs

# Register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set register_clock [at_mean_arrival clk_reg]
set_input_delay {*}$register_clock -max 10.0 $register_inputs
set_input_delay {*}$register_clock -min 0.0 $register_inputs
set_output_delay {*}$register_clock -max 10.0 $register_outputs
set_output_delay {*}$register_clock -min 0.0 $register_outputs

# Test ports
# scan_en and test_mode are set well ahead of the clocks, so their fanout gets the whole period.
# Chains 0 to 7 shift on clk_pix and chain 8 on clk_reg. The tester gets half a period each way.
set_input_delay {*}$pixel_clock 0.0 [get_ports {scan_en test_mode}]
for {set chain 0} {$chain < 9} {incr chain} {
    if {$chain < 8} {
        set chain_clock $pixel_clock
        set budget [expr {$pix_period / 2}]
    } else {
        set chain_clock $register_clock
        set budget [expr {$reg_period / 2}]
    }
    set_input_delay {*}$chain_clock -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$chain_clock -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$chain_clock -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$chain_clock -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# Resets
set_input_delay {*}$pixel_clock 0.0 [get_ports rst_pix_n]
set_input_delay {*}$register_clock 0.0 [get_ports rst_reg_n]
set reset_inputs [get_ports {rst_pix_n rst_reg_n}]
# Both resets assert asynchronously, and in test mode they reach every register directly.
# We bound them to one pixel clock period from the port.
set_max_delay -ignore_clock_latency -from $reset_inputs $pix_period
# The assertion keeps no relation to either clock, so it has no hold check
set_false_path -hold -from $reset_inputs

# Crossings between clk_pix and clk_reg
# Every crossing is a two-flop synchroniser on a level, or a payload held stable and qualified
# by one. We bound each to one period of its receiving clock, within the two cycles that the
# qualifying level takes to get through, and drop the hold check, which means nothing between
# asynchronous clocks.
set_max_delay -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks clk_reg] $reg_period
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_reg]
# The same from clk_reg to clk_pix, bounded to one pixel clock period
set_max_delay -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_pix] $pix_period
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_pix]
