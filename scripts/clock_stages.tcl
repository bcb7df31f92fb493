proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    error "$name is not set"
  }
  return $::env($name)
}

# routed top at one corner, with the tile's Liberty view of that corner
set lib_dir [setting FLOW_HOME]/platforms/asap7/lib/NLDM
set process [expr { [info exists ::env(CLOCK_PROCESS)] ? $::env(CLOCK_PROCESS) : "SS" }]
foreach vt {LVT SLVT} {
  foreach {group version} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_$version
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty [setting CLOCK_TILE_LIB]
read_db [setting CLOCK_DB]
set_cmd_units -time ps -capacitance fF
if { [info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) != "" } {
  read_spef $::env(CLOCK_SPEF)
} else {
  source flow/scripts/top_rc.tcl
  estimate_parasitics -placement
}
set ::clock_tree_built 1
source flow/constraints/yapok_mscg_func.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock core_clk
set edge_time 0.0

# regions of the floorplan, from the placed tiles and macros
set tile_top 0
set tile_left inf
set band_bottom inf
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if { $master == "mscg_tile" } {
    set tile_top [expr { max($tile_top, [$box yMax]) }]
    set tile_left [expr { min($tile_left, [$box xMin]) }]
  } elseif { $master == "fakeregfile_128x64" } {
    set band_bottom [expr { min($band_bottom, [$box yMin]) }]
  }
}
proc region { x y } {
  if { $y >= $::band_bottom } {
    return band
  } elseif { $y >= $::tile_top } {
    return logic_row
  } elseif { $x < $::tile_left } {
    return west_strip
  }
  return channels
}

# Tile internal latency is the Liberty view's max_clock_tree_path, which the arrival at the
# tile's clock pin leaves out.
set tile_lib_cell [get_lib_cells */mscg_tile]
set tile_internal [setting CLOCK_TILE_INTERNAL]

# every sink, with its arrival and region
set sinks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master == "mscg_tile" } {
    set pin_name core_clk
    set kind tile
  } elseif { [regexp {^(SDF|DFF)} $master] } {
    set pin_name CLK
    set kind ""
  } elseif { $master == "fakeregfile_128x64" } {
    foreach pin_name {wclk rclk} {
      set pin [get_pins [$inst getName]/$pin_name]
      if { $clock ni [lmap reaching [get_property $pin clocks] { get_name $reaching }] } {
        continue
      }
      set box [$inst getBBox]
      lappend sinks [list [get_property $pin arrival_max_rise] macro [$inst getName]/$pin_name \
        [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }]]
    }
    continue
  } else {
    continue
  }
  set pin [get_pins [$inst getName]/$pin_name]
  if { $clock ni [lmap reaching [get_property $pin clocks] { get_name $reaching }] } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  if { $kind == "" } {
    set kind [region [expr { $x * $dbu }] [expr { $y * $dbu }]]
  }
  lappend sinks [list [get_property $pin arrival_max_rise] $kind [get_full_name $pin] $x $y]
}

# arrivals by region
puts "sinks of $clock by region, $process corner, late arrival in ps (tiles at their clock pin)"
foreach kind {tile band logic_row west_strip channels macro} {
  set arrivals [lmap sink $sinks { if { [lindex $sink 1] != $kind } continue; lindex $sink 0 }]
  if { ![llength $arrivals] } {
    continue
  }
  set arrivals [lsort -real $arrivals]
  set sum 0.0
  foreach arrival $arrivals { set sum [expr { $sum + $arrival }] }
  puts [format "  %-10s %6d sinks  min %6.1f  mean %6.1f  max %6.1f" $kind [llength $arrivals] \
    [lindex $arrivals 0] [expr { $sum / [llength $arrivals] }] [lindex $arrivals end]]
}
puts "  tile internal latency from the view: $tile_internal ps"

# stage table from the port to one sink
proc stages { pin_name } {
  set rows {}
  set pin [get_pins $pin_name]
  while { 1 } {
    set net [get_nets -quiet -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { $driver == "" } {
      set port [get_ports -quiet -of_objects $net]
      lappend rows [list [get_full_name $port] port "" 0.0 0.0 0]
      break
    }
    set cell [get_cells -of_objects $driver]
    set inst [sta::sta_to_db_inst $cell]
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set master [get_property $cell ref_name]
    lappend rows [list [get_full_name $cell] $master [format "%.0f,%.0f" [expr { [$box xMin] / double($dbu) }] \
      [expr { [$box yMin] / double($dbu) }]] [get_property $driver arrival_max_rise] \
      [get_property $pin arrival_max_rise] [llength [get_pins -of_objects $net -filter "direction == input"]]]
    set input [get_pins -quiet [get_full_name $cell]/A]
    if { $input == "" } {
      set input [get_pins -quiet [get_full_name $cell]/CLK]
    }
    if { $input == "" } {
      break
    }
    set pin $input
  }
  puts "\nclock path to $pin_name"
  puts [format "  %-44s %-22s %-10s %9s %9s %7s" stage cell "x,y um" "out ps" "load ps" fanout]
  foreach row [lreverse $rows] {
    lassign $row name master location out load fanout
    puts [format "  %-44s %-22s %-10s %9.1f %9.1f %7s" $name $master $location $out $load $fanout]
  }
}

foreach kind {tile band logic_row west_strip channels macro} {
  set chosen [lsort -real -index 0 [lmap sink $sinks { if { [lindex $sink 1] != $kind } continue; set sink }]]
  if { ![llength $chosen] } {
    continue
  }
  puts "\n== $kind: earliest [lindex $chosen 0 2] at [format %.1f [lindex $chosen 0 0]] ps, latest [lindex $chosen end 2] at [format %.1f [lindex $chosen end 0]] ps"
  stages [lindex $chosen end 2]
  if { $kind == "tile" } {
    stages [lindex $chosen 0 2]
  }
}

# paths to further sinks, for a closer look
if { [info exists ::env(CLOCK_EXTRA_PINS)] } {
  foreach pin $::env(CLOCK_EXTRA_PINS) {
    stages $pin
  }
}
