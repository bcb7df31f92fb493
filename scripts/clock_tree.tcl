source [file join [file dirname [info script]] flat_design.tcl]

# Late latency of the active edge at every flip-flop of the clock, as {picoseconds pin}. It
# counts from the clock port, so the port's driving cell and the derates are included.
proc latencies { clock } {
  set found {}
  foreach {edge side} {rise rise_clock fall fall_clock} {
    set edge_time [sta::time_sta_ui [[sta::find_clock $clock] time $edge]]
    foreach pin [all_registers -$side $clock -edge_triggered -clock_pins] {
      if { [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory] } {
        continue
      }
      set arrival [get_property $pin arrival_max_$edge]
      lappend found [list [expr { $arrival - $edge_time }] [get_full_name $pin]]
    }
  }
  return [lsort -real -index 0 $found]
}

# The timer counts a macro's read clock as a register clock but not its write clock, so the
# clock pins of the FIFO macros are found from the macro cells.
proc macro_latencies { clock } {
  set found {}
  foreach cell [all_registers -cells] {
    if { ![get_property [get_lib_cells -of_objects $cell] is_memory] } {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
      if { $clock in [lmap reaching [get_property $pin clocks] { get_name $reaching }] } {
        lappend found [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
      }
    }
  }
  return [lsort -real -index 0 $found]
}

proc spread { label pins } {
  if { [llength $pins] } {
    puts [format "  %s: %d clock pins, %.1f to %.1f ps" $label [llength $pins] \
      [lindex $pins 0 0] [lindex $pins end 0]]
  }
}

proc limit_failed { figure value limit } {
  set verdict [expr { $value > $limit ? "FAIL" : "pass" }]
  puts [format "%s %.1f ps, limit %s ps, %s" $figure $value $limit $verdict]
  return [expr { $verdict == "FAIL" }]
}

set insertion_limits [setting FLAT_INSERTION_LIMITS]
set skew_limits [setting FLAT_SKEW_LIMITS]
set tile_names [lmap tile $tiles { get_full_name $tile }]
set failures 0

foreach clock [lsort -unique [concat [dict keys $insertion_limits] [dict keys $skew_limits]]] {
  if { [get_clocks -quiet $clock] == "" } {
    puts "$clock: no such clock in $design $mode, FAIL"
    incr failures
    continue
  }

  # registers of the tiles and the top
  set registers [latencies $clock]
  set tile_registers {}
  set top_registers {}
  foreach register $registers {
    if { [lindex [split [lindex $register 1] /] 0] in $tile_names } {
      lappend tile_registers $register
    } else {
      lappend top_registers $register
    }
  }
  if { [llength $registers] == 0 } {
    puts "$clock: no register is clocked, FAIL"
    incr failures
    continue
  }

  lassign [lindex $registers 0] earliest earliest_pin
  lassign [lindex $registers end] latest latest_pin
  puts [format "%s: %d registers, latency %.1f ps at %s to %.1f ps at %s" \
    $clock [llength $registers] $earliest $earliest_pin $latest $latest_pin]
  if { [llength $tiles] } {
    spread "tile registers" $tile_registers
    spread "top registers" $top_registers
  }
  set macros [macro_latencies $clock]
  spread "macros" $macros
  puts [format "%s skew of the registers alone %.1f ps" $clock [expr { $latest - $earliest }]]

  # the skew is judged over every sink, the macro clock pins included
  set sinks [lsort -real -index 0 [concat $registers $macros]]
  lassign [lindex $sinks 0] first_sink first_pin
  lassign [lindex $sinks end] last_sink last_pin
  puts [format "%s: %d sinks, %.1f ps at %s to %.1f ps at %s" \
    $clock [llength $sinks] $first_sink $first_pin $last_sink $last_pin]

  if { [dict exists $insertion_limits $clock] } {
    incr failures [limit_failed "$clock insertion delay" $latest [dict get $insertion_limits $clock]]
  }
  if { [dict exists $skew_limits $clock] } {
    incr failures [limit_failed "$clock skew" [expr { $last_sink - $first_sink }] [dict get $skew_limits $clock]]
  }
}

if { $failures } {
  puts "clock tree: FAIL, [expr { $failures == 1 ? "one figure" : "$failures figures" }] over the limit or not measured"
  exit 1
}
