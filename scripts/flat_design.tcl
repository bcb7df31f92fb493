proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    error "$name is not set"
  }
  return $::env($name)
}

proc readable { file } {
  if { ![file readable $file] } {
    error "cannot read $file"
  }
  return $file
}

# A reader's warning means a name that did not match (a cell of the netlist, a net or an
# instance of the SPEF, an object of the SDC), so it fails the session like an error does.
proc strictly { step script } {
  sta::redirect_string_begin
  set failed [catch { uplevel 1 $script } message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if { $failed } {
    error "$step: $message"
  }
  set warnings [regexp -all -inline -line {^Warning.*$} $text]
  if { [llength $warnings] } {
    error "$step: [llength $warnings] warnings, the first: [lindex $warnings 0]"
  }
}

set corner [setting FLAT_CORNER]
set mode [setting FLAT_MODE]
set level [setting FLAT_LEVEL]
if { $level ni {top tile} } {
  error "FLAT_LEVEL is top or tile, not $level"
}

# libraries
set lib_dir [setting FLOW_HOME]/platforms/asap7/lib/NLDM
set process [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT SLVT} {
  foreach {group version} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty [readable $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_$version]
  }
}
set_cmd_units -time ps -capacitance fF

# netlists
# The tile's netlist takes the place of its Liberty view, which is therefore never read.
set tile_netlist [readable [setting FLAT_TILE_NETLIST]]
set tile_spef [readable [setting FLAT_TILE_SPEF]]
strictly "tile netlist" { read_verilog $tile_netlist }
if { $level == "top" } {
  read_liberty [readable $lib_dir/fakeregfile_128x64.lib]
  set top_netlist [readable [setting FLAT_TOP_NETLIST]]
  set top_spef [readable [setting FLAT_TOP_SPEF]]
  strictly "top netlist" { read_verilog $top_netlist }
  set design yapok_mscg
} else {
  set design mscg_tile
}
strictly "link" { link_design $design }

# parasitics, one copy of the tile's for each instance
if { $level == "top" } {
  strictly "top parasitics" { read_spef $top_spef }
  set tiles [get_cells -quiet * -filter "ref_name == mscg_tile"]
  if { [llength $tiles] == 0 } {
    error "$top_netlist holds no instance of mscg_tile"
  }
  foreach tile $tiles {
    set path [get_full_name $tile]
    strictly "parasitics of $path" { read_spef -path $path $tile_spef }
  }
} else {
  set tiles {}
  strictly "tile parasitics" { read_spef $tile_spef }
}

# Only the clock tree's dummy loads, whose outputs have no net, may lack parasitics. A net
# missing from a SPEF draws no warning from the reader, so any other driver fails the session.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
foreach line [split $annotation "\n"] {
  if { ![regexp {^\s+(\S+)$} $line -> name] } {
    continue
  }
  set driver [get_pins -quiet $name]
  if { $driver != "" && [get_nets -quiet -of_objects $driver] in {"" NULL} } {
    continue
  }

  # a driver with no load times nothing, but it is a cell without a function, so it is listed
  if { $driver != "" && [llength [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"]] == 0 } {
    puts "driver without load $name"
    continue
  }
  puts "unannotated driver $name"
  incr unannotated
}
if { $unannotated } {
  error "drivers without parasitics: $unannotated"
}

# constraints, on the built clock trees
set ::clock_tree_built 1
set sdc [readable flow/constraints/${design}_$mode.sdc]
strictly "constraints $sdc" { source $sdc }
set_propagated_clock [all_clocks]
strictly "constraint setup" { check_setup -verbose -no_clock -loops -generated_clocks }

# This OpenSTA lists an endpoint as unconstrained when no clocked path reaches it, even where a
# set_max_delay times every path to it. In shift mode the reset bypass leaves flops whose data
# comes from the reset ports alone, which the SDC bounds by set_max_delay and cuts for hold
# because the resets are asserted asynchronously and released through synchronizers. Such an
# endpoint passes when every path to it is a path delay from an input port, and any other fails.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set listed [sta::redirect_string_end]
set unconstrained 0
foreach line [split $listed "\n"] {
  if { ![regexp {^\s+(\S+)$} $line -> name] } {
    if { [regexp {^Warning} $line] } {
      puts $line
    }
    continue
  }
  set pin [get_pins -quiet $name]
  if { $pin == "" } {
    puts "unconstrained endpoint $name"
    incr unconstrained
    continue
  }
  set ends [find_timing_paths -to $pin -path_delay max -unconstrained -group_path_count 100 -endpoint_path_count 100]
  set starts {}
  set bounded [expr { [llength $ends] > 0 }]
  foreach end $ends {
    set path_pins [lmap path_pin [[$end path] pins] { get_full_name $path_pin }]
    set start [lindex $path_pins [expr { [lindex $path_pins 0] == $name ? "end" : 0 }]]
    if { ![$end is_path_delay] || [$end is_unconstrained] || [get_ports -quiet $start] == "" } {
      set bounded 0
      break
    }
    lappend starts $start
  }
  if { !$bounded } {
    puts "unconstrained endpoint $name"
    incr unconstrained
    continue
  }
  set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
  puts [format "max delay only: %s from %s, slack %.1f ps" $name [join [lsort -unique $starts] ", "] $slack]
}
if { $unconstrained } {
  error "constraint setup: $unconstrained unconstrained endpoints"
}
puts "$design $corner $mode: [llength $tiles] tile instances, [llength [all_registers]] registers"
