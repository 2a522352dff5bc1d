source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] .. flow port_taps.tcl]
read_clock_database slow
foreach p $::env(PINS) {
  set pin [get_pins -quiet $p]
  if {$pin eq ""} {puts "$p: none"; continue}
  set a [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]; report_arrival $p
  set s [get_property $pin slew_max]
  puts [format "%-60s arrival %s slew %s" $p $a $s]
}
