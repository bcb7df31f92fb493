# OpenROAD, through the flow's run target: the repair after global routing tried again on
# 5_1_grt.odb with the fanout bound SLEW_FANOUT, the margin SLEW_TRIAL_MARGIN and, if set, the
# wire length SLEW_MAX_WIRE; no database is written
# With SLEW_PARASITICS=placement the global route is skipped, which is enough to count what a
# fanout or length bound adds.

source $::env(SCRIPTS_DIR)/load.tcl
set ::env(RESULTS_DIR) $::env(SLEW_RESULTS)
load_design 5_1_grt.odb 5_1_grt.sdc

set parasitics global_routing
if { [info exists ::env(SLEW_PARASITICS)] } {
  set parasitics $::env(SLEW_PARASITICS)
}
set_propagated_clock [all_clocks]
if { $parasitics == "global_routing" } {
  pin_access
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
}
estimate_parasitics -$parasitics
set_dont_use $::env(DONT_USE_CELLS)

# what the repair would see
foreach limit {320 256 224 192 166} {
  set_max_transition $limit [current_design]
  puts "estimate: pins over $limit ps: [sta::max_slew_violation_count]"
}
set_max_transition 320 [current_design]

set block [ord::get_db_block]
set before [llength [$block getInsts]]
set_max_fanout $::env(SLEW_FANOUT) [current_design]
set length {}
if { [info exists ::env(SLEW_MAX_WIRE)] } {
  set length [list -max_wire_length $::env(SLEW_MAX_WIRE)]
}
set passes 1
if { [info exists ::env(SLEW_PASSES)] } {
  set passes $::env(SLEW_PASSES)
}
for { set pass 1 } { $pass <= $passes } { incr pass } {
  repair_design -verbose -slew_margin $::env(SLEW_TRIAL_MARGIN) -cap_margin $::env(CAP_MARGIN) \
    {*}$length
  puts "trial: [expr { [llength [$block getInsts]] - $before }] cells added after pass $pass"
  estimate_parasitics -placement
}

if { $parasitics == "global_routing" } {
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# the listed pins after the trial
set channel [open $::env(SLEW_PINS)]
foreach name [split [string trim [read $channel]] "\n"] {
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
  puts [format "trial %s net %s driver %s %s fanout %d" $name [get_full_name $net] \
    [get_full_name $driver] [get_property [get_cells -of_objects $driver] ref_name] $loads]
  report_slews -digits 1 $pin
}
close $channel
