# Flat round of the top's post-route stage, in sta. The tile's timing views give each input one
# scalar setup and hold value, computed from an ideal transition at the pin and with no derate on
# the delays inside the tile, so a path from the top into a tile can read better through the view
# than through the tile's netlist. On the seventh layout, the synchronized core reset's broadcast
# into tile 11 read positive through the view and -20.4 ps flat: the view's setup value of
# core_rst_n is 119.6 ps, where the tile's own cells, at the 53 ps transition that the top brings
# to the pin and with the 1.05 late derate, need 153.8 ps.
#
# This session links both levels' netlists flat on the flow's parasitics (scripts/flat_design.tcl,
# as make check-flat does on sign-off's) and swaps cells of the top, never of the tile, between
# their LVT and SLVT twins, which share every pin and obstruction, so no wire changes.
#
# FLAT_ECO_PASS=setup (slow corner): LVT to SLVT on the top's cells of the paths below
#   FLAT_ECO_SETUP_TARGET (3 ps), worst first; a swap is kept when setup through the cell improves and
#   the paths through the drivers of its inputs stay at their floor. Writes FLAT_ECO_OUT.
# FLAT_ECO_PASS=hold (fast corner): makes the swaps of FLAT_ECO_IN one at a time and keeps those
#   that leave hold through the cell and the drivers of its inputs at or above
#   FLAT_ECO_HOLD_TARGET (2 ps), or no worse than it was. Writes FLAT_ECO_OUT.
# Each line of a list is: instance, master before, master after.

source [file join [file dirname [info script]] .. .. scripts flat_design.tcl]

set pass [setting FLAT_ECO_PASS]
if { $pass ni {setup hold} } {
  error "FLAT_ECO_PASS is setup or hold, not $pass"
}
set out_file [setting FLAT_ECO_OUT]
# targets in ps, those of the view round
set setup_target [expr { [info exists ::env(FLAT_ECO_SETUP_TARGET)] ? $::env(FLAT_ECO_SETUP_TARGET) : 3.0 }]
set hold_target [expr { [info exists ::env(FLAT_ECO_HOLD_TARGET)] ? $::env(FLAT_ECO_HOLD_TARGET) : 2.0 }]
set max_rounds 6

# names that begin with a tile instance's path are the tile's cells
set tile_prefixes [lmap tile $tiles { string cat [get_full_name $tile] / }]
proc flat_top_cell { name } {
  foreach prefix $::tile_prefixes {
    if { [string first $prefix $name] == 0 } {
      return 0
    }
  }
  return 1
}

# the same rule as the view round: combinational cells only
proc flat_twin { master vt } {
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

proc flat_master { inst } {
  return [get_property [get_property $inst liberty_cell] name]
}

proc flat_data_outputs { inst } {
  set outs {}
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    if { [llength [get_property $pin clocks]] == 0 } {
      lappend outs $pin
    }
  }
  return $outs
}

proc flat_fanin_drivers { inst } {
  set drivers {}
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if { $net ne "" } {
      lappend drivers {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
    }
  }
  return $drivers
}

proc flat_pin_slack { pins which } {
  set worst 1e30
  foreach pin $pins {
    set s [get_property $pin $which]
    if { $s ne "" && $s ne "INF" && $s < $worst } {
      set worst $s
    }
  }
  return $worst
}

# a pin with no path of the kind through it reads 1e30, which is printed as untimed
proc flat_ps { value } {
  return [expr { $value >= 1e29 ? "untimed" : [format "%.1f ps" $value] }]
}

proc flat_worst { kind } {
  set path_end [lindex [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack] 0]
  return [get_property $path_end slack]
}

proc flat_report { stage } {
  set kind [expr { $::pass == "setup" ? "max" : "min" }]
  puts [format "flat eco %s %s %s: %s WNS %.1f ps, TNS %.1f ps" $::corner $::mode $stage $::pass \
    [flat_worst $kind] [sta::total_negative_slack -$kind]]
}

set swaps {}
flat_report before

if { $pass == "setup" } {
  set tried [dict create]
  for { set round 1 } { $round <= $max_rounds } { incr round } {
    set kept 0
    set candidates {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 400 \
                        -endpoint_path_count 3 -slack_max $setup_target -sort_by_slack] {
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if { [get_property $pin direction] ne "output" } {
          continue
        }
        set name [get_full_name [get_cells -of_objects $pin]]
        if { [flat_top_cell $name] && ![dict exists $tried $name] } {
          dict set tried $name 1
          lappend candidates $name
        }
      }
    }
    foreach name $candidates {
      set inst [get_cells $name]
      set old [flat_master $inst]
      set twin [flat_twin $old SL]
      set outs [flat_data_outputs $inst]
      if { $twin eq "" || [llength $outs] == 0 } {
        continue
      }
      set guard [flat_fanin_drivers $inst]
      set setup0 [flat_pin_slack $outs slack_max]
      set guard0 [flat_pin_slack $guard slack_max]
      replace_cell $inst $twin
      set setup1 [flat_pin_slack $outs slack_max]
      set guard1 [flat_pin_slack $guard slack_max]
      if { $setup1 > $setup0 + 0.05 && $guard1 >= min($guard0, $setup_target) } {
        incr kept
        lappend swaps [list $name $old [get_property $twin name]]
        puts "flat eco setup: $name $old to [get_property $twin name], through the cell\
          [flat_ps $setup0] to [flat_ps $setup1]"
      } else {
        replace_cell $inst [lindex [get_lib_cells */$old] 0]
      }
    }
    flat_report "round $round ($kept swaps)"
    if { $kept == 0 } {
      break
    }
  }
} else {
  set in_file [readable [setting FLAT_ECO_IN]]
  set stream [open $in_file]
  set lines [split [string trim [read $stream]] "\n"]
  close $stream
  foreach line $lines {
    if { [string trim $line] eq "" } {
      continue
    }
    if { [llength $line] != 3 } {
      error "$in_file: unparsed line '$line'"
    }
    lassign $line name old new
    set inst [get_cells -quiet $name]
    if { [llength $inst] != 1 } {
      error "$in_file: no instance $name"
    }
    if { [flat_master $inst] ne $old } {
      error "$in_file: $name is [flat_master $inst], not $old"
    }
    set twin [lindex [get_lib_cells -quiet */$new] 0]
    if { $twin eq "" } {
      error "$in_file: no cell $new"
    }
    set guard [concat [flat_data_outputs $inst] [flat_fanin_drivers $inst]]
    set hold0 [flat_pin_slack $guard slack_min]
    replace_cell $inst $twin
    set hold1 [flat_pin_slack $guard slack_min]
    if { $hold1 >= min($hold0, $hold_target) } {
      lappend swaps [list $name $old $new]
      puts "flat eco hold: $name $old to $new kept, hold through the cell and its drivers\
        [flat_ps $hold0] to [flat_ps $hold1]"
    } else {
      replace_cell $inst [lindex [get_lib_cells */$old] 0]
      puts "flat eco hold: $name $old to $new refused, hold through the cell and its drivers\
        [flat_ps $hold0] to [flat_ps $hold1]"
    }
  }
}

flat_report after
set stream [open $out_file w]
foreach swap $swaps {
  puts $stream $swap
}
close $stream
puts "flat eco $corner $mode $pass: [llength $swaps] swaps written to $out_file"
