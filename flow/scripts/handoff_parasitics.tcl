read_db $::env(HANDOFF_DB)

# ASAP7's extraction rules hold one process corner, so one extraction gives every corner's file
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

foreach corner $::env(HANDOFF_CORNERS) {
  write_spef $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$corner.spef
}
