# timing view of the routed tile for one corner, and its abstract
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(VIEW_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# write_timing_model counts the source latency into the model
set_clock_latency -source 0 [all_clocks]

set corner [lindex $::env(CORNERS) 0]
set view $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -scene $corner $view

# The tile was closed with a BUFx4 at each input. The top's nets must bring their slew to the
# tile's pins within 300 ps, which leaves 20 ps of the 320 ps data limit to the wire inside the
# tile (0.2 ps on the worst pin of the release layout in the flat netlists).
source [file join [file dirname [info script]] view_input_limit.tcl]
set skip {VDD VSS}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend skip [get_full_name $source]
  }
}
set limited [limit_view_inputs $view $::env(TILE_INPUT_MAX_TRANSITION) $skip]
puts "view $corner: max_transition $::env(TILE_INPUT_MAX_TRANSITION) ps on $limited input pins"
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
