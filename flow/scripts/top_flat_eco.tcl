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
#   With FLAT_ECO_CLOCK=1 (func mode) the session then narrows the spread of core_clk over every
#   sink from both ends (clock round, below).
# FLAT_ECO_PASS=hold (fast corner): makes the swaps of FLAT_ECO_IN one at a time and keeps those
#   that leave hold through the cell and the drivers of its inputs (for a clock cell: at the
#   outputs of the registers and the inputs of the macros that it clocks) at or above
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

# Clock cells: the buffers and clock gates of the top's clock network. A clock gate may swap as well,
# since it has an SLVT twin with the same pins.
proc flat_clock_twin { master vt } {
  if { ![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base from] || $from == $vt } {
    return ""
  }
  if { ![regexp {^(BUF|ICG)} $base] } {
    return ""
  }
  return [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_$vt] 0]
}

# the clock pins, the data inputs and the outputs of the registers and macros that a clock cell of
# the top reaches through buffers and clock gates; a branch that enters a tile is reported as such
proc flat_clock_sinks { inst } {
  set clocks {}
  set inputs {}
  set outputs {}
  set into_tile 0
  set cells [list $inst]
  set seen [dict create]
  while { [llength $cells] } {
    set next {}
    foreach cell $cells {
      foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $out]
        if { $net eq "" } {
          continue
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
          set load_cell [get_cells -of_objects $load]
          set name [get_full_name $load_cell]
          if { [dict exists $seen $name] } {
            continue
          }
          dict set seen $name 1
          set lib [get_property $load_cell liberty_cell]
          if { $lib eq "" || ![flat_top_cell $name] } {
            set into_tile 1
            continue
          }
          if { [regexp {^(BUF|ICG|HB|INV)} [get_property $lib name]] } {
            lappend next $load_cell
            continue
          }
          lappend clocks $load
          foreach pin [get_pins -quiet -of_objects $load_cell -filter "direction == input"] {
            if { ![get_property $pin is_clock] } {
              lappend inputs $pin
            }
          }
          lappend outputs {*}[get_pins -quiet -of_objects $load_cell -filter "direction == output"]
        }
      }
    }
    set cells $next
  }
  return [list $clocks $inputs $outputs $into_tile]
}

proc flat_latest { pins } {
  set latest -1e30
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival ne "" && $arrival > $latest } {
      set latest $arrival
    }
  }
  return $latest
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

  # Clock round. The skew of core_clk over every sink runs from the earliest FIFO macro clock pin
  # to the latest register. The tiles' clock latency is fixed by the hardened tile, so a register
  # of the top that arrives after the tiles' latest register widens the spread: its clock gate,
  # the one LVT cell of its branch, is swapped to SLVT, latest branch first, and kept when the
  # latest of its registers arrives earlier and setup at their data inputs and at the gate's
  # enable stays at the floor. At the other end the earliest macro clock pin is taken later by
  # swapping its own clock buffer from SLVT to LVT, kept when setup through the macro's outputs
  # stays at the floor, and so on while the earliest macro can move. Hold is judged at FF by the
  # hold sessions.
  if { [info exists ::env(FLAT_ECO_CLOCK)] && $::env(FLAT_ECO_CLOCK) } {
    set tile_clocks {}
    set top_clocks {}
    set macro_clocks {}
    foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if { [get_property [get_property $cell liberty_cell] is_memory] } {
        continue
      }
      if { [flat_top_cell [get_full_name $cell]] } {
        lappend top_clocks $pin
      } else {
        lappend tile_clocks $pin
      }
    }
    foreach cell [all_registers -cells] {
      if { [get_property [get_property $cell liberty_cell] is_memory] } {
        foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
          if { "core_clk" in [lmap c [get_property $pin clocks] { get_name $c }] } {
            lappend macro_clocks $pin
          }
        }
      }
    }
    set tile_latest [flat_latest $tile_clocks]
    puts [format "flat eco clock: tiles' latest register %.1f ps, top's latest %.1f ps" \
      $tile_latest [flat_latest $top_clocks]]

    # the clock gates of the top's registers after the tiles' latest, latest first
    set late {}
    foreach pin $top_clocks {
      set arrival [get_property $pin arrival_max_rise]
      if { $arrival > $tile_latest } {
        lappend late [list $arrival $pin]
      }
    }
    set gates {}
    foreach entry [lsort -real -decreasing -index 0 $late] {
      set pin [lindex $entry 1]
      while { 1 } {
        set net [get_nets -quiet -of_objects $pin]
        if { $net eq "" } {
          break
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if { [llength $driver] != 1 } {
          break
        }
        set cell [get_cells -of_objects $driver]
        set master [flat_master $cell]
        if { [regexp {^ICG} $master] } {
          if { [flat_top_cell [get_full_name $cell]] && [get_full_name $cell] ni $gates } {
            lappend gates [get_full_name $cell]
          }
          break
        }
        if { ![regexp {^BUF} $master] } {
          break
        }
        set pin [get_pins -of_objects $cell -filter "direction == input"]
      }
    }
    foreach name $gates {
      set inst [get_cells $name]
      set old [flat_master $inst]
      set twin [flat_clock_twin $old SL]
      lassign [flat_clock_sinks $inst] clocks inputs outputs into_tile
      if { $twin eq "" || $into_tile || [llength $clocks] == 0 } {
        continue
      }
      set enables [get_pins -of_objects $inst -filter "direction == input && is_clock == 0"]
      set guard [concat $inputs $enables]
      set latest0 [flat_latest $clocks]
      set setup0 [flat_pin_slack $guard slack_max]
      replace_cell $inst $twin
      set latest1 [flat_latest $clocks]
      set setup1 [flat_pin_slack $guard slack_max]
      if { $latest1 < $latest0 - 0.05 && $setup1 >= min($setup0, $setup_target) } {
        lappend swaps [list $name $old [get_property $twin name]]
        puts [format "flat eco clock: gate %s %s to %s, its %d registers' latest %.1f to %.1f ps, setup at their inputs and the enable %s to %s" \
          $name $old [get_property $twin name] [llength $clocks] $latest0 $latest1 \
          [flat_ps $setup0] [flat_ps $setup1]]
      } else {
        replace_cell $inst [lindex [get_lib_cells */$old] 0]
        puts [format "flat eco clock: gate %s refused, latest %.1f to %.1f ps, setup %s to %s" \
          $name $latest0 $latest1 [flat_ps $setup0] [flat_ps $setup1]]
      }
    }

    # the earliest macro clock pin, while its own buffer can move
    while { 1 } {
      set earliest ""
      foreach pin $macro_clocks {
        if { $earliest eq "" || [get_property $pin arrival_max_rise] < [get_property $earliest arrival_max_rise] } {
          set earliest $pin
        }
      }
      if { $earliest eq "" } {
        break
      }
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $earliest] -filter "direction == output"]
      set inst [get_cells -of_objects $driver]
      set name [get_full_name $inst]
      set old [flat_master $inst]
      set twin [flat_clock_twin $old L]
      lassign [flat_clock_sinks $inst] clocks inputs outputs into_tile
      if { $twin eq "" || $into_tile || [llength $clocks] != 1 } {
        puts "flat eco clock: earliest macro clock pin [get_full_name $earliest], its buffer $name ($old) cannot move"
        break
      }
      set arrival0 [get_property $earliest arrival_max_rise]
      set setup0 [flat_pin_slack $outputs slack_max]
      replace_cell $inst $twin
      set arrival1 [get_property $earliest arrival_max_rise]
      set setup1 [flat_pin_slack $outputs slack_max]
      if { $arrival1 > $arrival0 + 0.05 && $setup1 >= min($setup0, $setup_target) } {
        lappend swaps [list $name $old [get_property $twin name]]
        puts [format "flat eco clock: macro buffer %s %s to %s, %s %.1f to %.1f ps, setup through the macro %s to %s" \
          $name $old [get_property $twin name] [get_full_name $earliest] $arrival0 $arrival1 \
          [flat_ps $setup0] [flat_ps $setup1]]
      } else {
        replace_cell $inst [lindex [get_lib_cells */$old] 0]
        puts "flat eco clock: macro buffer $name refused"
        break
      }
    }
    set all_clocks [concat $tile_clocks $top_clocks $macro_clocks]
    set earliest 1e30
    foreach pin $macro_clocks {
      set earliest [expr { min($earliest, [get_property $pin arrival_max_rise]) }]
    }
    puts [format "flat eco clock: core_clk registers' latest %.1f ps, earliest macro clock pin %.1f ps, spread over every sink %.1f ps" \
      [flat_latest [concat $tile_clocks $top_clocks]] $earliest [expr { [flat_latest $all_clocks] - $earliest }]]
    flat_report "clock round"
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
    if { [llength [flat_data_outputs $inst]] } {
      set guard [concat [flat_data_outputs $inst] [flat_fanin_drivers $inst]]
    } else {
      # a clock cell: the registers that it clocks launch, and the macros capture, at a new time
      lassign [flat_clock_sinks $inst] clocks inputs outputs into_tile
      set guard [concat $outputs $inputs [flat_fanin_drivers $inst]]
    }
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
