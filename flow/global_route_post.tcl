# After global routing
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
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min
