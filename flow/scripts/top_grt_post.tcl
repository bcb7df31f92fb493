# After the global-route stage's own repairs: slew on the long bus wires, then hold and setup again.
#
# The global-route estimate reads the slew of long wires and wide combs too low. On the third
# layout sign-off's extraction read 1.14 to 1.92 times the estimate on fanout-1 bus wires of 145
# to 193 um, and 1.70 to 1.99 times on the far loads of a 132-load comb, because the estimate
# leaves out most of the coupling to the neighbouring bus wires (65 to 82% of the extracted
# capacitance). The flow's repair aims at 256 ps (a 20% margin on the 320 ps limit), which covers
# a ratio of 1.25. On these nets alone the repair here aims at 160 ps, half the limit, which covers
# the ratio of 2 measured there. Other nets keep the flow's target, since a wider margin on every
# net would add thousands of buffers (4,179 pins over 192 ps on the third layout's estimate).
#
# The nets: signal nets driven by a standard cell or a macro pin, not clock nets, whose pins span
# at least 60 um (half-perimeter of their bounding box) or which have at least 48 loads, and whose
# worst load reads at least 160 ps at either corner. The worst of them are repaired first, at most
# 600, which bounds the buffers added near the channel crossings (3,560 buffers on long wires
# overflowed the crossings on the fourth layout's trial, the 1,012 of the flow's own repair did not).

set grt_slew_target 160.0
set grt_slew_margin 50
set grt_span_um 60.0
set grt_fanout 48
set grt_max_nets 600

proc grt_worst_load_slew { net } {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if { $slew > $worst } {
      set worst $slew
    }
  }
  return $worst
}

proc grt_long_nets { span_um fanout } {
  set block [ord::get_db_block]
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set span [expr { $span_um * $dbu }]
  set clock_nets [dict create]
  # the clock nets, as database nets
  foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [$net getName] 1
  }
  set nets {}
  foreach db_net [$block getNets] {
    if { [$db_net getSigType] ne "SIGNAL" || [$db_net isSpecial] || [$db_net isDoNotTouch] } {
      continue
    }
    set name [$db_net getName]
    if { [dict exists $clock_nets $name] } {
      continue
    }
    set loads [expr { [$db_net getITermCount] + [$db_net getBTermCount] - 1 }]
    set box [$db_net getTermBBox]
    set hpwl [expr { [$box dx] + [$box dy] }]
    if { $hpwl >= $span || $loads >= $fanout } {
      lappend nets $name
    }
  }
  return $nets
}

proc grt_instance_count {} {
  return [llength [[ord::get_db_block] getInsts]]
}

proc grt_report { label } {
  puts "grt_post: $label: setup WNS [format %.1f [worst_slack -max]] ps,\
    hold WNS [format %.1f [worst_slack -min]] ps,\
    slew violations [sta::max_slew_violation_count],\
    instances [grt_instance_count]"
}

set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
estimate_parasitics -global_routing
grt_report "after the stage's own repairs"

# the nets, worst first
set candidates [grt_long_nets $grt_span_um $grt_fanout]
set chosen {}
foreach name $candidates {
  set net [sta::find_net $name]
  if { $net eq "NULL" } {
    error "grt_post: net $name of the database is not in the timing graph"
  }
  set slew [grt_worst_load_slew $net]
  if { $slew >= $grt_slew_target } {
    lappend chosen [list $name $slew]
  }
}
set chosen [lsort -real -decreasing -index 1 $chosen]
puts "grt_post: [llength $candidates] long or wide nets, [llength $chosen] with a load at\
  $grt_slew_target ps or more"
if { [llength $chosen] > $grt_max_nets } {
  puts "grt_post: the $grt_max_nets worst are repaired, down to\
    [format %.1f [lindex $chosen [expr { $grt_max_nets - 1 }] 1]] ps"
  set chosen [lrange $chosen 0 [expr { $grt_max_nets - 1 }]]
}
foreach item [lrange $chosen 0 19] {
  puts "grt_post:   [lindex $item 0] [format %.1f [lindex $item 1]] ps"
}

set buffers0 [rsz::repair_design_buffer_count]
set insts0 [grt_instance_count]
global_route -start_incremental
foreach item $chosen {
  set net [sta::find_net [lindex $item 0]]
  if { $net ne "NULL" } {
    rsz::repair_net_cmd $net 0.0 $grt_slew_margin $::env(CAP_MARGIN)
  }
}
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew.rpt
estimate_parasitics -global_routing
set worst_after 0.0
set still 0
foreach item $chosen {
  set net [sta::find_net [lindex $item 0]]
  if { $net eq "NULL" } {
    continue
  }
  set slew [grt_worst_load_slew $net]
  if { $slew >= $grt_slew_target } {
    incr still
  }
  if { $slew > $worst_after } {
    set worst_after $slew
  }
}
puts "grt_post: slew repair on [llength $chosen] nets added\
  [expr { [grt_instance_count] - $insts0 }] instances; $still of the nets still\
  have a load at $grt_slew_target ps or more on their driver's first net, worst\
  [format %.1f $worst_after] ps"
grt_report "after the slew repair"

# hold and setup again on the new wires, with the port registers' margin still set
global_route -start_incremental
repair_timing_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_timing.rpt
estimate_parasitics -global_routing
grt_report "after the second timing repair"
report_checks -path_delay min -through [get_ports {ingress_data[*]}] -format full_clock_expanded \
  -digits 1
check_placement -verbose

write_guides $::env(RESULTS_DIR)/route.guide
port_hold_unset
grt_report "with the specification's uncertainty"
