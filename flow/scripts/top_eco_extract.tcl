# Parasitics of the routed top for the repair stage. Extraction drops the router's patches from
# the database, so it runs in a session of its own that writes no database.
source $::env(SCRIPTS_DIR)/load.tcl
set results $::env(RESULTS_DIR)
if { ![file exists $results/5_route_unrepaired.odb] } {
  file copy $results/5_route.odb $results/5_route_unrepaired.odb
  file copy $results/5_route.sdc $results/5_route_unrepaired.sdc
}
load_design 5_route_unrepaired.odb 5_route_unrepaired.sdc
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/5_4_eco.spef
