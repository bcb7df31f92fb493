# OpenROAD, through the flow's run target: the flow's own view of the nets behind the load pins
# of SLEW_PINS, on the global route of 5_1_grt.odb (SLEW_STAGE=grt) or on 5_route_unrepaired.odb
# (SLEW_STAGE=route); the SPEF files go to SLEW_OUT

source $::env(SCRIPTS_DIR)/load.tcl
set ::env(RESULTS_DIR) $::env(SLEW_RESULTS)
set stage $::env(SLEW_STAGE)
set out $::env(SLEW_OUT)

# The guides file gives no parasitics when read back, so the stage's database is routed again
# with the flow's settings.
if { $stage == "grt" } {
  load_design 5_1_grt.odb 5_1_grt.sdc
  pin_access
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing -spef_file $out/grt_estimate.spef
} else {
  load_design 5_route_unrepaired.odb 5_route_unrepaired.sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement -spef_file $out/route_placement.spef
}

set pins {}
set channel [open $::env(SLEW_PINS)]
foreach line [split [read $channel] "\n"] {
  if { [string trim $line] ne "" } {
    lappend pins [string trim $line]
  }
}
close $channel

proc net_report { stage pins } {
  set nets {}
  foreach name $pins {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set cell [get_cells -of_objects $driver]
    set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
    puts [format "pin %s %s net %s driver %s %s fanout %d" $stage $name [get_full_name $net] \
      [get_full_name $driver] [get_property $cell ref_name] $loads]
    report_slews -digits 1 $pin
    if { [get_full_name $net] ni $nets } {
      lappend nets [get_full_name $net]
    }
  }
  foreach name $nets {
    set net [get_nets $name]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    puts "net $stage $name"
    report_slews -digits 1 $driver
    foreach scene {slow fast} {
      report_net -scene $scene -digits 3 $name
    }
  }
  return $nets
}

set nets [net_report $stage $pins]
if { $stage == "grt" } {
  report_wire_length -net $nets -global_route -verbose
  exit
}

# routed wires against the guides that global routing wrote
read_guides $::env(SLEW_RESULTS)/route.guide
report_wire_length -net $nets -global_route -detailed_route -verbose

# extraction of the routed wires with the flow's rules
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/route_extracted.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/route_extracted.spef
}
net_report route_extracted $pins
