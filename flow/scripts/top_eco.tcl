# Post-route repair of the top on its extracted parasitics: slew and capacitance, then hold and
# setup, and an incremental route of the nets whose pins changed or moved. It reads and rewrites
# 5_route.odb, and keeps the routed database beside it as 5_route_unrepaired.odb.

source $::env(SCRIPTS_DIR)/load.tcl
set results $::env(RESULTS_DIR)
if { ![file exists $results/5_route_unrepaired.odb] } {
  file copy $results/5_route.odb $results/5_route_unrepaired.odb
  file copy $results/5_route.sdc $results/5_route_unrepaired.sdc
}
load_design 5_route_unrepaired.odb 5_route_unrepaired.sdc
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# parasitics as routed
proc extract { } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set_propagated_clock [all_clocks]
}
extract
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# instances as routed, to find what the repair changes
set before [dict create]
set locked {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# repair
# The resizer weighs its own estimates, not the extraction, so it gets those of the routed guides.
remove_fillers
global_route -start_incremental
if { [catch { estimate_parasitics -global_routing } message] } {
  error "top_eco: no global routes to estimate from: $message"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 20
repair_timing -setup -setup_margin 0

# Only new and resized cells move, so that the routing of the rest stands.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [lindex [dict get $before $name] 0] == [[$inst getMaster] getName]
    && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The router keeps every wire it finds, so the nets of new, resized or moved cells lose theirs.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if { [dict exists $before $name] && [dict get $before $name] == $now } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "top_eco: [dict size $touched] nets to route again"
global_route -end_incremental -allow_congestion

# routing, fill and supplies
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 \
  {*}[expr { [env_var_exists_and_non_empty DETAILED_ROUTE_ARGS] ? $::env(DETAILED_ROUTE_ARGS) : "" }]
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if { ![design_is_routed] } {
  error "top_eco: nets are left unrouted"
}

extract
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
orfs_write_db $results/5_route.odb
orfs_write_sdc $results/5_route.sdc
