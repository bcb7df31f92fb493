# core_clk's trunk to the zone taps, balanced on the built trees below them, then the top's
# chains in the order of the built tree
source [file join [file dirname [info script]] top_clock_trunk.tcl]
source [file join [file dirname [info script]] top_scan_order.tcl]

# the macro clock pins are joined by the arrivals of the built tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] top_cts.tcl]

# Port budgets count from the clock's mean arrival at the registers, which exists only once the
# tree is built, so the constraints are read again before the repair that the flow skipped (as in
# post_cts.tcl, which the tile uses, with the port registers' hold margin added here).
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] top_port_hold.tcl]
port_hold_set
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1

# Hold repair on the scan chains and the fabric port registers needs more buffers than the
# resizer's default share of the instances.
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
report_checks -path_delay min -through [get_ports {ingress_data[*]}] -format full_clock_expanded -digits 1
port_hold_unset
