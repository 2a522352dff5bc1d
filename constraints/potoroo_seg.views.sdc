# Functional mode for the block's timing views, without port driving cells
set test_value 0
set no_port_drivers 1
source [file join [file dirname [info script]] potoroo_seg.sdc]
