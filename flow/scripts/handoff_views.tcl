source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_DB)
read_sdc $::env(HANDOFF_VIEW_SDC)
read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]

# write_timing_model counts the source latency into the model
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene [lindex $::env(CORNERS) 0] $::env(HANDOFF_LIB)
