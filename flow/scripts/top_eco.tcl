# Post-route repair of the top on its extracted parasitics. It swaps threshold voltages only, which
# keeps every footprint and wire, so the routed database needs no new routing. Repairs that add or
# move cells broke the routed database here (runs/top_eco_trial.rst). It reads the routed database
# that it keeps aside as 5_route_unrepaired.odb and writes 5_route.odb.

source $::env(SCRIPTS_DIR)/load.tcl
set results $::env(RESULTS_DIR)
if { ![file exists $results/5_route_unrepaired.odb] } {
  file copy $results/5_route.odb $results/5_route_unrepaired.odb
  file copy $results/5_route.sdc $results/5_route_unrepaired.sdc
}
load_design 5_route_unrepaired.odb 5_route_unrepaired.sdc
set_dont_use $::env(DONT_USE_CELLS)

# parasitics as routed
extract_parasitics -ext_model_file $::env(RCX_RULES)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# setup by threshold voltage alone
repair_timing -setup -setup_margin 0 -sequence "vt_swap" -match_cell_footprint -skip_buffering \
  -skip_gate_cloning -skip_pin_swap -skip_size_down -skip_buffer_removal

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
orfs_write_db $results/5_route.odb
orfs_write_sdc $results/5_route.sdc
