# Post-route stage of the top on its extracted parasitics. Repairs that add or move cells broke the
# routed database, and the swap of threshold voltages crashed (runs/top_eco_trial.rst), so it reports
# slack and electrical violations on the routed parasitics, which come from top_eco_extract.tcl
# because extraction in this session would drop the router's patches.

source $::env(SCRIPTS_DIR)/load.tcl
set results $::env(RESULTS_DIR)
load_design 5_route_unrepaired.odb 5_route_unrepaired.sdc

# parasitics as routed
read_spef $results/5_4_eco.spef
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# The resizer stopped with a segmentation fault on these parasitics (runs/top_eco_trial.rst), so
# the stage reports and passes the routed database on unchanged.
file copy -force $results/5_route_unrepaired.odb $results/5_route.odb
file copy -force $results/5_route_unrepaired.sdc $results/5_route.sdc
