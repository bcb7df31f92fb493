# Post-route stage of the top on its extracted parasitics: threshold-voltage swaps between the
# LVT and SLVT twins of a cell, which share the layout of every pin and obstruction and differ only
# in the implant layers, so the routed wires stay as they are. Repairs that added or moved cells did
# not route again to a clean database (runs/top_eco_trial.rst).
#
# Each swap is kept only when it helps the class it was made for and leaves no other check through
# the cell worse than its target: setup first (LVT to SLVT on the worst paths), then hold (SLVT to
# LVT on hold paths with setup slack to spare, then the capture clock's padding buffers to SLVT,
# then the launch clock's buffers to LVT), then data slew (drivers of pins over the limit to SLVT,
# with the shift mode's output load). The parasitics come from top_eco_extract.tcl, read for each
# corner.

source $::env(SCRIPTS_DIR)/load.tcl
set results $::env(RESULTS_DIR)
load_design 5_route_unrepaired.odb 5_route_unrepaired.sdc

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/5_4_eco.spef
}
set_propagated_clock [all_clocks]

# targets in ps: a swap must leave setup and hold through the cell at or above these, or no worse
# than they were
set setup_target [expr { [info exists ::env(ECO_SETUP_TARGET)] ? $::env(ECO_SETUP_TARGET) : 3.0 }]
set hold_target [expr { [info exists ::env(ECO_HOLD_TARGET)] ? $::env(ECO_HOLD_TARGET) : 2.0 }]
set max_rounds 6

# Combinational cells only: flops, latches and clock gates load the clock tree, whose balance
# stays as built, and ties have no timing. (On the routed tile, letting flops swap too gave the same
# setup, 43.1 ps.)
proc eco_twin { master vt } {
  if { ![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base from] || $from == $vt } {
    return ""
  }
  if { [regexp {^(SDF|DFF|DHL|DLL|ICG|TIE)} $base] } {
    return ""
  }
  set cell [get_lib_cells -quiet */${base}_ASAP7_75t_$vt]
  if { [llength $cell] == 0 } {
    return ""
  }
  return [lindex $cell 0]
}

proc eco_master { inst } {
  return [get_property [get_property $inst liberty_cell] name]
}

# output pins of a standard cell that carry data, not a clock
proc eco_data_outputs { inst } {
  set outs {}
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    if { [llength [get_property $pin clocks]] == 0 } {
      lappend outs $pin
    }
  }
  return $outs
}

# the drivers of the nets on the cell's inputs
proc eco_fanin_drivers { inst } {
  set drivers {}
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if { $net ne "" } {
      lappend drivers {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
    }
  }
  return $drivers
}

# the pins on the nets that the outputs drive, and the worst slew among them
proc eco_loads { outs } {
  set loads {}
  foreach out $outs {
    set net [get_nets -quiet -of_objects $out]
    if { $net ne "" } {
      lappend loads {*}[get_pins -quiet -of_objects $net -filter "direction == input"]
    }
  }
  return $loads
}

proc eco_worst_slew { pins } {
  set worst 0
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if { $slew > $worst } {
      set worst $slew
    }
  }
  return $worst
}

proc eco_pin_slack { pins which } {
  set worst 1e30
  foreach pin $pins {
    set s [get_property $pin $which]
    if { $s ne "" && $s ne "INF" && $s < $worst } {
      set worst $s
    }
  }
  return $worst
}

# instances of standard cells on a path, in path order; the names are taken before any swap,
# since a path end does not survive a change of the netlist
proc eco_path_insts { path_end } {
  set insts {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if { [get_property $pin direction] ne "output" } {
      continue
    }
    set inst [get_cells -of_objects $pin]
    set master [eco_master $inst]
    if { [regexp {_ASAP7_75t_(L|SL)$} $master] } {
      lappend insts [get_full_name $inst]
    }
  }
  return $insts
}

set swaps(setup) 0
set swaps(hold) 0
set swaps(slew) 0
set tried [dict create]

proc eco_try { inst_name vt class } {
  global setup_target hold_target swaps tried
  set key "$inst_name/$vt"
  if { [dict exists $tried $key] } {
    return 0
  }
  dict set tried $key 1
  set inst [get_cells $inst_name]
  set old [eco_master $inst]
  set twin [eco_twin $old $vt]
  if { $twin eq "" } {
    return 0
  }
  set outs [eco_data_outputs $inst]
  if { [llength $outs] == 0 } {
    return 0
  }
  # the slew class counts the cell's own outputs too, where a net to a port has no load pin
  set loads [eco_loads $outs]
  # the new input capacitance changes the delay of the nets that feed the cell, so the paths
  # through their drivers are held to the same floors
  set guard [concat $outs [eco_fanin_drivers $inst]]
  set setup0 [eco_pin_slack $outs slack_max]
  set hold0 [eco_pin_slack $outs slack_min]
  set guard_setup0 [eco_pin_slack $guard slack_max]
  set guard_hold0 [eco_pin_slack $guard slack_min]
  set slew0 [sta::max_slew_violation_count]
  set load_slew0 [eco_worst_slew [concat $outs $loads]]
  replace_cell $inst $twin
  set setup1 [eco_pin_slack $outs slack_max]
  set hold1 [eco_pin_slack $outs slack_min]
  set guard_setup1 [eco_pin_slack $guard slack_max]
  set guard_hold1 [eco_pin_slack $guard slack_min]
  set slew1 [sta::max_slew_violation_count]
  set load_slew1 [eco_worst_slew [concat $outs $loads]]
  set setup_floor [expr { min($guard_setup0, $setup_target) }]
  set hold_floor [expr { min($guard_hold0, $hold_target) }]
  switch $class {
    setup { set gain [expr { $setup1 > $setup0 + 0.05 }] }
    hold { set gain [expr { $hold1 > $hold0 + 0.05 }] }
    slew { set gain [expr { $load_slew1 < $load_slew0 - 1.0 }] }
  }
  if { $gain && $guard_setup1 >= $setup_floor && $guard_hold1 >= $hold_floor
       && $slew1 <= $slew0 } {
    incr swaps($class)
    puts "eco $class: $inst_name $old to [get_property $twin name], through the cell setup\
      [format %.1f $setup0] to [format %.1f $setup1] ps, hold [format %.1f $hold0] to\
      [format %.1f $hold1] ps, worst load slew [format %.1f $load_slew0] to\
      [format %.1f $load_slew1] ps, slew violations $slew0 to $slew1"
    return 1
  }
  replace_cell $inst [lindex [get_lib_cells */$old] 0]
  return 0
}

# Worst slack from the worst path: the worst-slack cache read -1,007 ps after cell swaps on the
# routed tile while the worst path had +23.7 ps. Timing after many swaps in one session can still
# differ by a few tenths of a picosecond from a new session's (a trial on the top's clock-tree
# database read hold -3.7 ps here and -3.28 ps in a new session), so the final stage's report on the
# written database is the figure that counts.
proc eco_worst { kind } {
  set path_end [lindex [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack] 0]
  return [get_property $path_end slack]
}

proc eco_report { stage } {
  puts "eco $stage: setup [format %.1f [eco_worst max]] ps,\
    hold [format %.1f [eco_worst min]] ps,\
    setup endpoints [sta::endpoint_violation_count max],\
    hold endpoints [sta::endpoint_violation_count min],\
    slew violations [sta::max_slew_violation_count]"
}

eco_report before

# setup: LVT to SLVT along the worst paths, worst first
for { set round 1 } { $round <= $max_rounds } { incr round } {
  set kept 0
  set candidates {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 400 \
                      -endpoint_path_count 3 -slack_max $setup_target -sort_by_slack] {
    lappend candidates {*}[eco_path_insts $path_end]
  }
  foreach inst_name $candidates {
    incr kept [eco_try $inst_name SL setup]
  }
  eco_report "setup round $round ($kept swaps)"
  if { $kept == 0 } {
    break
  }
}

# hold: SLVT to LVT on hold paths below the target
for { set round 1 } { $round <= $max_rounds } { incr round } {
  set kept 0
  set candidates {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 400 \
                      -endpoint_path_count 3 -slack_max $hold_target -sort_by_slack] {
    lappend candidates {*}[eco_path_insts $path_end]
  }
  foreach inst_name $candidates {
    incr kept [eco_try $inst_name L hold]
  }
  eco_report "hold round $round ($kept swaps)"
  if { $kept == 0 } {
    break
  }
}

# Hold that the data path cannot mend: the capture clock of the endpoint is taken earlier by
# swapping the clock tree's padding buffers (clkpad_*, one load each, between a trunk head and a
# tap or clock gate) to SLVT, one at a time from the tap upward. A swap is kept when the endpoint's
# hold improves and, over every register below the buffer, setup at the data inputs and hold at
# the outputs stay at their floors.
proc eco_clock_pads { endpoint } {
  set pads {}
  set pin [get_pins -quiet -of_objects [get_cells -of_objects $endpoint] -filter "is_clock == 1"]
  while { [llength $pin] == 1 } {
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" } {
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { [llength $driver] != 1 } {
      break
    }
    set inst [get_cells -of_objects $driver]
    set name [get_full_name $inst]
    if { ![regexp {^(BUF|ICG)} [eco_master $inst]] } {
      break
    }
    if { [regexp {^clkpad_} $name] && [regexp {_ASAP7_75t_L$} [eco_master $inst]] } {
      lappend pads $name
    }
    set pin [get_pins -quiet -of_objects $inst -filter "direction == input && is_clock == 1"]
    if { $pin eq "" } {
      set pin [get_pins -quiet -of_objects $inst -filter "direction == input"]
    }
  }
  return $pads
}

# data inputs and outputs of the registers that a clock buffer reaches
proc eco_clock_sinks { inst } {
  set inputs {}
  set outputs {}
  set nets [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
  set seen [dict create]
  while { [llength $nets] } {
    set next {}
    foreach net $nets {
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set cell_name [get_full_name $cell]
        if { [dict exists $seen $cell_name] } {
          continue
        }
        dict set seen $cell_name 1
        set master [get_property [get_property $cell liberty_cell] name]
        if { [regexp {^(BUF|INV|ICG)} $master] } {
          lappend next {*}[get_nets -quiet -of_objects \
                             [get_pins -of_objects $cell -filter "direction == output"]]
        } else {
          lappend inputs {*}[get_pins -quiet -of_objects $cell \
                               -filter "direction == input && is_clock == 0"]
          lappend outputs {*}[get_pins -quiet -of_objects $cell -filter "direction == output"]
        }
      }
    }
    set nets $next
  }
  return [list $inputs $outputs]
}

set swaps(clock) 0
for { set round 1 } { $round <= $max_rounds } { incr round } {
  set kept 0
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100 \
                      -endpoint_path_count 1 -slack_max $hold_target -sort_by_slack] {
    lappend endpoints [get_full_name [get_property $path_end endpoint]]
  }
  foreach endpoint_name [lsort -unique $endpoints] {
    set endpoint [get_pins $endpoint_name]
    foreach pad [eco_clock_pads $endpoint] {
      if { [get_property $endpoint slack_min] >= $hold_target } {
        break
      }
      lassign [eco_clock_sinks [get_cells $pad]] inputs outputs
      set hold0 [get_property $endpoint slack_min]
      set setup0 [eco_pin_slack $inputs slack_max]
      set launch_hold0 [eco_pin_slack $outputs slack_min]
      set old [eco_master [get_cells $pad]]
      replace_cell [get_cells $pad] [eco_twin $old SL]
      set hold1 [get_property $endpoint slack_min]
      set setup1 [eco_pin_slack $inputs slack_max]
      set launch_hold1 [eco_pin_slack $outputs slack_min]
      if { $hold1 > $hold0 + 0.05 && $setup1 >= min($setup0, $setup_target)
           && $launch_hold1 >= min($launch_hold0, $hold_target) } {
        incr kept
        incr swaps(clock)
        puts "eco clock: $pad $old to SLVT for $endpoint_name, hold [format %.1f $hold0] to\
          [format %.1f $hold1] ps; [llength $inputs] register inputs below, setup\
          [format %.1f $setup0] to [format %.1f $setup1] ps, their outputs' hold\
          [format %.1f $launch_hold0] to [format %.1f $launch_hold1] ps"
      } else {
        replace_cell [get_cells $pad] [lindex [get_lib_cells */$old] 0]
      }
    }
  }
  eco_report "clock round $round ($kept swaps)"
  if { $kept == 0 } {
    break
  }
}

# Hold that neither the data path nor the capture clock can mend, such as a scan hop between two
# clock zones with no cell on its wire: the launch clock is taken later by swapping a clock buffer
# between the launching register and its clock gate or tap from SLVT to LVT, nearest the register
# first. A swap is kept when the endpoint's hold improves and, over every register below the
# buffer, setup at the outputs and hold at the data inputs stay at their floors.
proc eco_launch_buffers { path_end } {
  set buffers {}
  set cell [get_cells -of_objects [get_property $path_end startpoint]]
  set pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"]
  while { [llength $pin] == 1 } {
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" } {
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { [llength $driver] != 1 } {
      break
    }
    set inst [get_cells -of_objects $driver]
    if { ![regexp {^BUF.*_ASAP7_75t_SL$} [eco_master $inst]] } {
      break
    }
    lappend buffers [get_full_name $inst]
    set pin [get_pins -quiet -of_objects $inst -filter "direction == input"]
  }
  return $buffers
}

set swaps(launch) 0
for { set round 1 } { $round <= $max_rounds } { incr round } {
  set kept 0
  set cases {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100 \
                      -endpoint_path_count 1 -slack_max $hold_target -sort_by_slack] {
    lappend cases [list [get_full_name [get_property $path_end endpoint]] \
                     [eco_launch_buffers $path_end]]
  }
  foreach case $cases {
    lassign $case endpoint_name buffers
    set endpoint [get_pins $endpoint_name]
    foreach buffer $buffers {
      if { [get_property $endpoint slack_min] >= $hold_target } {
        break
      }
      set old [eco_master [get_cells $buffer]]
      set twin [eco_twin $old L]
      if { $twin eq "" } {
        continue
      }
      lassign [eco_clock_sinks [get_cells $buffer]] inputs outputs
      set hold0 [get_property $endpoint slack_min]
      set setup0 [eco_pin_slack $outputs slack_max]
      set capture_hold0 [eco_pin_slack $inputs slack_min]
      replace_cell [get_cells $buffer] $twin
      set hold1 [get_property $endpoint slack_min]
      set setup1 [eco_pin_slack $outputs slack_max]
      set capture_hold1 [eco_pin_slack $inputs slack_min]
      if { $hold1 > $hold0 + 0.05 && $setup1 >= min($setup0, $setup_target)
           && $capture_hold1 >= min($capture_hold0, $hold_target) } {
        incr kept
        incr swaps(launch)
        puts "eco launch: $buffer $old to LVT for $endpoint_name, hold [format %.1f $hold0] to\
          [format %.1f $hold1] ps; [llength $outputs] register outputs below, setup\
          [format %.1f $setup0] to [format %.1f $setup1] ps, their inputs' hold\
          [format %.1f $capture_hold0] to [format %.1f $capture_hold1] ps"
      } else {
        replace_cell [get_cells $buffer] [lindex [get_lib_cells */$old] 0]
      }
    }
  }
  eco_report "launch round $round ($kept swaps)"
  if { $kept == 0 } {
    break
  }
}

# data slew: drivers of the nets that hold pins over the limit
proc eco_slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -max_count 100000 -no_line_splits
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if { [regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin] } {
      lappend pins $pin
    }
  }
  if { [llength $pins] != [sta::max_slew_violation_count] } {
    error "eco: read [llength $pins] slew violators from the report, the count is\
      [sta::max_slew_violation_count]"
  }
  return $pins
}

proc eco_slew_drivers {} {
  set drivers {}
  foreach name [eco_slew_violators] {
    set pin [get_pins -quiet $name]
    if { $pin ne "" } {
      set net [get_nets -quiet -of_objects $pin]
      if { $net eq "" } {
        continue
      }
      set cells {}
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        lappend cells [get_cells -of_objects $driver]
      }
    } else {
      # a port, whose net can have another name: the drivers of the port's net in the database
      set bterm [[ord::get_db_block] findBTerm $name]
      if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
        continue
      }
      set cells {}
      foreach iterm [[$bterm getNet] getITerms] {
        if { [$iterm isOutputSignal] } {
          lappend cells [get_cells [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]]
        }
      }
    }
    foreach inst $cells {
      if { [regexp {_ASAP7_75t_(L|SL)$} [eco_master $inst]] } {
        lappend drivers [get_full_name $inst]
      }
    }
  }
  return [lsort -unique $drivers]
}

# The shift mode loads every output with 8 fF (yapok_mscg_shift.sdc), where the flow's constraints
# give the west and scan outputs the func mode's 4 fF, so the slew round sees the larger load. It
# holds pins to 95% of the 320 ps limit, because sign-off's extraction can read a pin over the
# limit that this stage's extraction reads under it.
set_load 8 [all_outputs]
set slew_target [expr { [info exists ::env(ECO_SLEW_TARGET)] ? $::env(ECO_SLEW_TARGET) : 304.0 }]
set_max_transition $slew_target [current_design]
eco_report "shift mode's output load, slew held to $slew_target ps"

for { set round 1 } { $round <= $max_rounds } { incr round } {
  set kept 0
  foreach inst_name [eco_slew_drivers] {
    incr kept [eco_try $inst_name SL slew]
  }
  eco_report "slew round $round ($kept swaps)"
  if { $kept == 0 } {
    break
  }
}

puts "eco swaps: setup $swaps(setup), hold $swaps(hold), clock $swaps(clock), launch $swaps(launch),\
  slew $swaps(slew)"
eco_report after
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $results/5_route.odb
file copy -force $results/5_route_unrepaired.sdc $results/5_route.sdc
# the netlist for the flat round (top_flat_eco.tcl)
write_verilog -remove_cells [find_physical_only_masters] $results/5_4_eco.v
