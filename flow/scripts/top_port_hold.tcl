# Hold margin of the port registers, for the flow's repair sessions only.
#
# An input port's minimum delay counts from the mean clock arrival (the reference register's early
# latency), while the register that captures it sits on another branch of the tree and is judged
# with its late latency. No common path is credited, so every difference between the estimated
# and the extracted clock wires of the two branches shows in full. On the fourth layout the flow
# repaired these paths to +10.0 ps on the global-route estimate, and sign-off read -6.4 ps at the
# slow corner and -5.2 ps at the fast one (16.4 and 15.2 ps less). Paths between registers did not
# lose that much, so the margin goes on the port registers alone: their clock pins get a larger
# hold uncertainty while the flow repairs, which the global margin (HOLD_SLACK_MARGIN) adds to.
# The uncertainty is taken off again before a stage writes its constraints, so the written SDC
# and sign-off keep the specification's 8 ps.
#
# port_hold_set: the uncertainty on the clock pins of the registers that a data input reaches.
# port_hold_unset: the same pins back to the clock's own uncertainty.

# the clocks' own uncertainties (yapok_mscg_clocks.sdc) and the hold margin on top, in ps
# A pin's uncertainty replaces the clock's for setup too, so the setup figure is set with it.
set ::port_hold_clock_uncertainty 8
set ::port_hold_setup_uncertainty 30
set ::port_hold_extra 15
# the data inputs of yapok_mscg, unless the caller named others
if { ![info exists ::port_hold_inputs] } {
  set ::port_hold_inputs {ingress_data[*] ingress_valid status_ready scan_in[*] fab_in_tdata[*] \
    fab_in_tvalid[*] fab_in_tlast[*] fab_out_tready[*]}
}

proc port_hold_pins {} {
  # data inputs: every input but the clocks, the resets (no hold check, set_false_path -hold),
  # scan_en and scan_mode, which reach every scan flop and are held by case analysis in sign-off
  set inputs {}
  foreach port [get_ports -quiet $::port_hold_inputs] {
    lappend inputs $port
  }
  if { [llength $inputs] == 0 } {
    error "port_hold: no data input ports found"
  }
  set clock_pins {}
  set seen [dict create]
  # one path to each endpoint that the inputs reach, whatever its slack
  foreach path_end [find_timing_paths -from $inputs -path_delay min -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [$path_end pin]
    set inst [$pin instance]
    set name [get_full_name $inst]
    if { [dict exists $seen $name] } {
      continue
    }
    dict set seen $name 1
    # output ports, and the macros (tiles, FIFO register files), keep the clock's uncertainty
    if { [$inst liberty_cell] eq "NULL" } {
      continue
    }
    set db_inst [sta::sta_to_db_inst $inst]
    if { [[$db_inst getMaster] isBlock] } {
      continue
    }
    set clk_pin [get_pins -quiet $name/CLK]
    if { [llength $clk_pin] != 1 } {
      error "port_hold: endpoint [get_full_name $pin] is on a cell with no CLK pin"
    }
    lappend clock_pins $clk_pin
  }
  if { [llength $clock_pins] == 0 } {
    error "port_hold: no register behind the data inputs"
  }
  return $clock_pins
}

proc port_hold_set {} {
  set ::port_hold_clock_pins [port_hold_pins]
  set_clock_uncertainty -setup $::port_hold_setup_uncertainty $::port_hold_clock_pins
  set_clock_uncertainty -hold [expr { $::port_hold_clock_uncertainty + $::port_hold_extra }] \
    $::port_hold_clock_pins
  puts "port_hold: hold uncertainty [expr { $::port_hold_clock_uncertainty + $::port_hold_extra }] ps\
    on [llength $::port_hold_clock_pins] port register clock pins"
}

proc port_hold_unset {} {
  if { ![info exists ::port_hold_clock_pins] } {
    error "port_hold_unset: port_hold_set was not called in this session"
  }
  unset_clock_uncertainty -setup -hold $::port_hold_clock_pins
  puts "port_hold: uncertainty taken off [llength $::port_hold_clock_pins] clock pins"
  unset ::port_hold_clock_pins
}
