# The tree builder's H-tree ignores that the top's registers lie in thin channels between the
# tiles, and it joined clusters across the tiles with leaf wires of up to 230 um. So every sink of
# core_clk is moved to a tap buffer of its zone (a segment of a channel, or a stretch of the logic
# row and band), the builder builds only the short trees below the taps, and the trunk to the
# taps is built and balanced afterwards by top_clock_trunk.tcl. fab_clk gets taps along the band
# alike, since the builder's own tree of it spread 94 ps across the band. Clock gates get taps apart from
# the plain registers of their zone, since their registers sit a gate and a tree further on, and
# tile clock pins get taps of their own.

source [file join [file dirname [info script]] top_floorplan.tcl]

# hooks are sourced inside a procedure, so the plan is kept in the global namespace
set block [ord::get_db_block]
set ::clock_plan [floorplan::geometry]
dict set ::clock_plan row_count $floorplan::rows
dict set ::clock_plan column_count $floorplan::columns
dict set ::clock_plan segments 8
dict set ::clock_plan segment_w [expr { ([dict get $::clock_plan x1] - [dict get $::clock_plan x0]) / 8.0 }]
dict set ::clock_plan logic_y [expr { [dict get $::clock_plan tiles_top] + $floorplan::logic_row / 2.0 }]

# x of vertical channel c, 0 being the west strip and 4 the east edge
proc clock_channel_x { channel } {
  dict with ::clock_plan {}
  if { $channel == 0 } {
    return [expr { ($x0 + $first_column) / 2.0 }]
  }
  return [expr { $first_column + $channel * $column_pitch - $channel_x / 2.0 }]
}

# zone of a sink at x, y (um): {name tap_x tap_y}
proc clock_zone { x y } {
  dict with ::clock_plan {}
  if { $y >= $tiles_top } {
    set segment [expr { min($segments - 1, int(($x - $x0) / $segment_w)) }]
    return [list row$segment [expr { $x0 + ($segment + 0.5) * $segment_w }] $logic_y]
  }
  set row [expr { max(0, min($row_count - 1, int(($y - $y0) / $row_pitch))) }]
  set row_y [expr { $y0 + $row * $row_pitch + $tile_h / 2.0 }]
  if { $x < $first_column } {
    return [list v0_$row [clock_channel_x 0] $row_y]
  }
  set column [expr { int(($x - $first_column) / $column_pitch) }]
  set local [expr { $x - $first_column - $column * $column_pitch }]
  if { $local >= $tile_w - 0.5 } {
    set channel [expr { $column + 1 }]
  } elseif { $local <= 0.5 } {
    set channel $column
  } else {
    set local_y [expr { $y - $y0 - $row * $row_pitch }]
    if { $local_y < $tile_h } {
      error "top_clock_zones: sink at $x $y lies on a tile"
    }
    return [list h${column}_$row [expr { $first_column + $column * $column_pitch + $tile_w / 2.0 }] \
      [expr { $y0 + $row * $row_pitch + $tile_h + $channel_y / 2.0 }]]
  }
  return [list v${channel}_$row [clock_channel_x $channel] $row_y]
}

set dbu [$block getDbUnitsPerMicron]
set gates {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] != "NULL" } {
    lappend gates $inst
  }
}

# A gate whose registers lie in several zones gets a copy in each further zone. One gate's tree
# across a tile row reached 100 um and 306 ps of clock slew (pair data of u_fifo_in_7).
set copies 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set groups [dict create]
  foreach iterm [$gated getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
    dict lappend groups [lindex [clock_zone $x $y] 0] $iterm
  }
  if { [dict size $groups] < 2 } {
    continue
  }
  set order [lsort -integer -decreasing -index 1 [lmap zone [dict keys $groups] {
    list $zone [llength [dict get $groups $zone]]
  }]]
  foreach entry [lrange $order 1 end] {
    set zone [lindex $entry 0]
    set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_$zone]
    foreach term {CLK ENA SE} {
      set net [[$gate findITerm $term] getNet]
      if { $net != "NULL" } {
        [$copy findITerm $term] connect $net
      }
    }
    set copy_net [odb::dbNet_create $block [$gated getName]_$zone]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach iterm [dict get $groups $zone] {
      $iterm disconnect
      $iterm connect $copy_net
    }
    lappend gates $copy
    incr copies
  }
}
puts "top_clock_zones: $copies clock gates copied into further zones"

# Clock gates stand at the center of the registers they drive, so that the gated tree is short.
foreach inst $gates {
  set gated [[$inst findITerm GCLK] getNet]
  if { $gated == "NULL" } {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$gated getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set sum_x [expr { $sum_x + [$box xMin] }]
    set sum_y [expr { $sum_y + [$box yMin] }]
    incr count
  }
  if { $count == 0 } {
    continue
  }

  # the register nearest the center, since the center may lie on a tile
  set center_x [expr { $sum_x / $count }]
  set center_y [expr { $sum_y / $count }]
  set distance inf
  foreach iterm [$gated getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set d [expr { abs([$box xMin] - $center_x) + abs([$box yMin] - $center_y) }]
    if { $d < $distance } {
      set distance $d
      set location [list [$box xMin] [$box yMin]]
    }
  }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}

# Zones are taken from legal places, since a crowded strip can push a gate far off.
detailed_placement

# fab_clk reaches only the band, in segments of the same width as the logic row's
proc fab_zone { x y } {
  dict with ::clock_plan {}
  set segment [expr { max(0, min($segments - 1, int(($x - $x0) / $segment_w))) }]
  return [list fab$segment [expr { $x0 + ($segment + 0.5) * $segment_w }] \
    [expr { ($band_bottom + $y1) / 2.0 }]]
}

# one tap buffer for each zone of a clock, at the zone's center; returns the zones' sinks
proc clock_zone_taps { clock zone_proc } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [$block findNet $clock]
  set tap_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
  set zones [dict create]
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    set box [$iterm getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
    lassign [$zone_proc $x $y] zone tap_x tap_y
    if { $master == $floorplan::tile_master } {
      set zone tile_$zone
    } elseif { [string match ICG* $master] } {
      set zone ${zone}_gated
    }
    dict lappend zones $zone [list $iterm $tap_x $tap_y]
  }

  set taps {}
  foreach zone [lsort [dict keys $zones]] {
    set members [dict get $zones $zone]
    lassign [lindex $members 0] first tap_x tap_y
    set tap [odb::dbInst_create $block $tap_master clktap_$zone]
    $tap setLocation [expr { round($tap_x * $dbu) }] [expr { round($tap_y * $dbu) }]
    $tap setPlacementStatus PLACED
    set tap_net [odb::dbNet_create $block clknet_tap_$zone]
    $tap_net setSigType CLOCK
    [$tap findITerm A] connect $net
    [$tap findITerm Y] connect $tap_net
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $tap_net
    }
    lappend taps [list $zone $tap_x $tap_y [llength $members]]
    puts [format "top_clock_zones: %-16s %5d sinks, tap at %.1f %.1f" $zone [llength $members] $tap_x $tap_y]
  }
  puts "top_clock_zones: [llength $taps] taps on $clock"
  return $taps
}

set ::clock_taps [clock_zone_taps core_clk clock_zone]
set ::fab_taps [clock_zone_taps fab_clk fab_zone]

# The builder gets the nets below the taps and the clock gates. Left out, a gated net would get
# no tree at all. Taps of a few clock pins (tiles, and most gate taps) drive them directly.
set clock_nets {}
foreach tap [concat $::clock_taps $::fab_taps] {
  if { [lindex $tap 3] > 8 } {
    lappend clock_nets clknet_tap_[lindex $tap 0]
  }
}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    set gated [[$inst findITerm GCLK] getNet]
    if { $gated != "NULL" } {
      lappend clock_nets [$gated getName]
    }
  }
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) -clk_nets [list $clock_nets]]
puts "top_clock_zones: the tree builder gets [llength $clock_nets] nets"
