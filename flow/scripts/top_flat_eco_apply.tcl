# Last step of the post-route stage: the swaps that the flat round kept at both corners
# (top_flat_eco.tcl) are made on the routed database. The figures before and after are the view
# round's, through the tile's Liberty views.
source $::env(SCRIPTS_DIR)/load.tcl
set results $::env(RESULTS_DIR)
load_design 5_route.odb 5_route.sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/5_4_eco.spef
}
set_propagated_clock [all_clocks]

proc flat_apply_worst { kind } {
  set path_end [lindex [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack] 0]
  return [get_property $path_end slack]
}
proc flat_apply_report { stage } {
  puts "flat eco apply $stage, through the views: setup [format %.1f [flat_apply_worst max]] ps,\
    hold [format %.1f [flat_apply_worst min]] ps, slew violations [sta::max_slew_violation_count]"
}

flat_apply_report before
set list_file $::env(FLAT_ECO_SWAPS)
set stream [open $list_file]
set lines [split [string trim [read $stream]] "\n"]
close $stream
set count 0
foreach line $lines {
  if { [string trim $line] eq "" } {
    continue
  }
  if { [llength $line] != 3 } {
    error "$list_file: unparsed line '$line'"
  }
  lassign $line name old new
  set inst [get_cells -quiet $name]
  if { [llength $inst] != 1 } {
    error "$list_file: no instance $name"
  }
  set master [get_property [get_property $inst liberty_cell] name]
  if { $master ne $old } {
    error "$list_file: $name is $master, not $old"
  }
  replace_cell $inst [lindex [get_lib_cells */$new] 0]
  puts "flat eco apply: $name $old to $new"
  incr count
}
flat_apply_report "after $count swaps"
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $results/5_route.odb
