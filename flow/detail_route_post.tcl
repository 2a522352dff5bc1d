# After detailed routing and its antenna repair
# Cells that the antenna repair left short of their padding move, and their nets are routed again.
source [file join [file dirname [info script]] route_padding.tcl]
# Trunks that the route took down to Metal2 or Metal3 are routed again on Metal4 and Metal5.
set ::env(TRUNK_REPAIR_DIR) [file join $::env(OBJECTS_DIR) trunk_repair]
set ::env(TRUNK_REPAIR_LOG) [file join $::env(LOG_DIR) 5_2_trunk_repair_rules.log]
source [file join [file dirname [info script]] clock_trunk_repair.tcl]
