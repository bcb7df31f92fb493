# core_clk's trunk to the zone taps, balanced on the built trees below them, then the top's
# chains in the order of the built tree
source [file join [file dirname [info script]] top_clock_trunk.tcl]
source [file join [file dirname [info script]] top_scan_order.tcl]

# the macro clock pins are joined by the arrivals of the built tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] top_cts.tcl]

source [file join [file dirname [info script]] post_cts.tcl]
