# Trunk of core_clk from the west port to the zone taps, and its balance. Each branch is padded
# with buffers beside its tap until every tap's latest sink, a tile's internal registers included,
# arrives with the latest of all.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::buffer_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set ::pad_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
# 50 um stages, since an 80 um stage of the logic row routed at 111 ps against 55 estimated
set ::spacing 50.0
set ::trunk_count 0
dict with ::clock_plan {}

# tile internal latency at the slow corner, from the tile's Liberty view
set ::tile_internal ""
foreach lib $::env(ADDITIONAL_LIBS) {
  if { [string match *mscg_tile_slow.lib $lib] } {
    set channel [open $lib]
    set text [read $channel]
    close $channel
    regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> ::tile_internal
  }
}
if { $::tile_internal == "" } {
  error "top_clock_trunk: no max_clock_tree_path in the tile's slow view"
}

proc trunk_buffer { name master x y input } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  incr ::trunk_count
  return $net
}

# buffers every spacing um along a path of corner points, driven from net; returns the last net
proc trunk_path { prefix points net } {
  set travelled 0.0
  set next $::spacing
  set index 0
  lassign [lindex $points 0] x y
  foreach point [lrange $points 1 end] {
    lassign $point to_x to_y
    set length [expr { abs($to_x - $x) + abs($to_y - $y) }]
    while { $next <= $travelled + $length } {
      set fraction [expr { ($next - $travelled) / $length }]
      set net [trunk_buffer ${prefix}_$index $::buffer_master \
        [expr { $x + $fraction * ($to_x - $x) }] [expr { $y + $fraction * ($to_y - $y) }] $net]
      incr index
      set next [expr { $next + $::spacing }]
    }
    set travelled [expr { $travelled + $length }]
    set x $to_x
    set y $to_y
  }
  return $net
}

# like trunk_path, and returns every buffer as {x y net}
proc trunk_nodes { prefix points net } {
  set nodes {}
  set travelled 0.0
  set next $::spacing
  set index 0
  lassign [lindex $points 0] x y
  foreach point [lrange $points 1 end] {
    lassign $point to_x to_y
    set length [expr { abs($to_x - $x) + abs($to_y - $y) }]
    while { $next <= $travelled + $length } {
      set fraction [expr { ($next - $travelled) / $length }]
      set node_x [expr { $x + $fraction * ($to_x - $x) }]
      set node_y [expr { $y + $fraction * ($to_y - $y) }]
      set net [trunk_buffer ${prefix}_$index $::buffer_master $node_x $node_y $net]
      lappend nodes [list $node_x $node_y $net]
      incr index
      set next [expr { $next + $::spacing }]
    }
    set travelled [expr { $travelled + $length }]
    set x $to_x
    set y $to_y
  }
  return $nodes
}

# taps lose the unbuffered port net
set ::zone_loads [dict create]
set port_net [$block findNet core_clk]
set port_y [expr { [[[lindex [$port_net getBTerms] 0] getBBox] yMin] / double($dbu) }]
foreach tap $::clock_taps {
  [[$block findInst clktap_[lindex $tap 0]] findITerm A] disconnect
}

# Backbones run from the port up and down the west strip and east along the two channels
# between the rows of tiles and along the logic row. Each tap branches off the backbone node
# nearest to it and follows its own channel.
set west_x [clock_channel_x 0]
set east_x [clock_channel_x $column_count]
set lower_y [expr { $y0 + $tile_h + $channel_y / 2.0 }]
set upper_y [expr { $lower_y + $row_pitch }]
set stem [trunk_path clktrunk_port [list [list $x0 $port_y] [list $west_x $port_y]] $port_net]
set stem [trunk_buffer clktrunk_stem $::buffer_master $west_x $port_y $stem]
set backbones [dict create]
foreach {name y} [list lower $lower_y upper $upper_y logic $logic_y] {
  set points [list [list $west_x $port_y] [list $west_x $y] [list $east_x $y]]
  dict set backbones $name [trunk_nodes clkspine_$name $points $stem]
}

foreach tap $::clock_taps {
  lassign $tap zone tap_x tap_y
  regexp {^(tile_)?([a-z]+)\d*_?(\d)?} $zone -> tile kind row
  if { $kind == "row" } {
    set backbone logic
  } elseif { $row == 2 || ($kind == "h" && $row == 1) } {
    set backbone upper
  } else {
    set backbone lower
  }
  set backbone_y [dict get [dict create lower $lower_y upper $upper_y logic $logic_y] $backbone]

  # the last node before the tap's column drives the branch
  set source $stem
  set points [list [list $west_x $port_y] [list $west_x $backbone_y] [list $tap_x $backbone_y] [list $tap_x $tap_y]]
  set best [expr { abs($tap_x - $west_x) + abs($backbone_y - $port_y) + abs($tap_y - $backbone_y) }]
  foreach node [dict get $backbones $backbone] {
    lassign $node node_x node_y node_net
    if { $node_x > $tap_x + 0.01 } {
      continue
    }
    set distance [expr { abs($tap_x - $node_x) + abs($backbone_y - $node_y) + abs($tap_y - $backbone_y) }]
    if { $distance < $best } {
      set best $distance
      set source $node_net
      set points [list [list $node_x $node_y] [list $node_x $backbone_y] [list $tap_x $backbone_y] \
        [list $tap_x $tap_y]]
    }
  }
  # A branch starts with a buffer at its node, so that the backbone carries no branch wire.
  set source [trunk_buffer clktrunk_${zone}_head $::buffer_master {*}[lindex $points 0] $source]
  set branch_net [trunk_path clktrunk_$zone $points $source]

  # tile clock pins hang on the branch itself, to save a stage on the longest paths
  set tap [$block findInst clktap_$zone]
  if { [string match tile_* $zone] } {
    set tap_net [[$tap findITerm Y] getNet]
    set loads {}
    foreach iterm [$tap_net getITerms] {
      if { [$iterm getInst] != $tap } {
        lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
    }
    foreach load $loads {
      set iterm [[$block findInst [lindex $load 0]] findITerm [lindex $load 1]]
      $iterm disconnect
      $iterm connect $branch_net
    }
    odb::dbInst_destroy $tap
    odb::dbNet_destroy $tap_net
  } else {
    [$tap findITerm A] connect $branch_net
    set loads [list [list clktap_$zone A]]
  }
  dict set ::zone_loads $zone $loads
}

# fab_clk from its north port down into the band and along it both ways. Each tap hangs on the
# last node short of it without a branch head, since no branch is longer than a segment.
set fab_net [$block findNet fab_clk]
set fab_pin [[lindex [$fab_net getBTerms] 0] getBBox]
set fab_x [expr { ([$fab_pin xMin] + [$fab_pin xMax]) / 2.0 / $dbu }]
set fab_port_y [expr { [$fab_pin yMin] / double($dbu) }]
set band_y [expr { ($band_bottom + $y1) / 2.0 }]
foreach tap $::fab_taps {
  [[$block findInst clktap_[lindex $tap 0]] findITerm A] disconnect
}
set fab_stem [trunk_path clkfab_port [list [list $fab_x $fab_port_y] [list $fab_x $band_y]] $fab_net]
set fab_stem [trunk_buffer clkfab_stem $::buffer_master $fab_x $band_y $fab_stem]
set fab_x_min [tcl::mathfunc::min {*}[lmap tap $::fab_taps { lindex $tap 1 }]]
set fab_x_max [tcl::mathfunc::max {*}[lmap tap $::fab_taps { lindex $tap 1 }]]
dict set backbones fab_west [trunk_nodes clkfab_west \
  [list [list $fab_x $band_y] [list $fab_x_min $band_y]] $fab_stem]
dict set backbones fab_east [trunk_nodes clkfab_east \
  [list [list $fab_x $band_y] [list $fab_x_max $band_y]] $fab_stem]
foreach tap $::fab_taps {
  lassign $tap zone tap_x tap_y
  set source $fab_stem
  set start $fab_x
  set side [expr { $tap_x < $fab_x ? "fab_west" : "fab_east" }]
  foreach node [dict get $backbones $side] {
    lassign $node node_x node_y node_net
    if { abs($node_x - $fab_x) <= abs($tap_x - $fab_x) + 0.01 } {
      set source $node_net
      set start $node_x
    }
  }
  set points [list [list $start $band_y] [list $tap_x $band_y] [list $tap_x $tap_y]]
  [[$block findInst clktap_$zone] findITerm A] connect [trunk_path clktrunk_$zone $points $source]
  dict set ::zone_loads $zone [list [list clktap_$zone A]]
}

# backbone nodes past the last branch drive nothing
set pruned 0
foreach name [dict keys $backbones] {
  foreach node [lreverse [dict get $backbones $name]] {
    set net [lindex $node 2]
    if { [llength [$net getITerms]] > 1 } {
      break
    }
    set inst [[$net getFirstOutput] getInst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr pruned
  }
}
puts "top_clock_trunk: $pruned backbone buffers past the last branch removed"

# latest arrival below a net of the tree, a tile's internal latency included
proc tree_latest { net } {
  set latest -inf
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if { [regexp {^(BUF|HB|INV|CKINV)} $master] } {
      set arrival [tree_latest [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
    } elseif { [string match ICG* $master] } {
      set arrival [tree_latest [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
    } else {
      set arrival [get_property $pin arrival_max_rise]
      if { $master == "mscg_tile" } {
        set arrival [expr { $arrival + $::tile_internal }]
      }
    }
    set latest [expr { max($latest, $arrival) }]
  }
  return $latest
}

# Pads go in front of each tap until its latest sink is within a pad's delay of the latest tap.
proc balance_taps { round taps } {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set block [ord::get_db_block]
  set latest [dict create]
  foreach tap $taps {
    set zone [lindex $tap 0]
    set zone_latest -inf
    foreach load [dict get $::zone_loads $zone] {
      lassign $load inst_name pin_name
      set inst [$block findInst $inst_name]
      if { [[$inst getMaster] getName] == $floorplan::tile_master } {
        set pin [get_pins $inst_name/$pin_name]
        set load_latest [expr { [get_property $pin arrival_max_rise] + $::tile_internal }]
      } else {
        set load_latest [tree_latest [get_nets [[[$inst findITerm Y] getNet] getName]]]
      }
      set zone_latest [expr { max($zone_latest, $load_latest) }]
    }
    dict set latest $zone $zone_latest
  }
  set target [tcl::mathfunc::max {*}[dict values $latest]]
  set ::balance_target $target
  set pad_delay 22.0
  set added 0
  foreach tap $taps {
    lassign $tap zone tap_x tap_y
    set count [expr { int(($target - [dict get $latest $zone]) / $pad_delay) }]
    set iterms [lmap load [dict get $::zone_loads $zone] {
      [[ord::get_db_block] findInst [lindex $load 0]] findITerm [lindex $load 1]
    }]
    set net [[lindex $iterms 0] getNet]
    if { $count > 0 } {
      foreach iterm $iterms {
        $iterm disconnect
      }
      for { set index 0 } { $index < $count } { incr index } {
        set net [trunk_buffer clkpad_${zone}_${round}_$index $::pad_master $tap_x $tap_y $net]
        incr added
      }
      foreach iterm $iterms {
        $iterm connect $net
      }
    }
    puts [format "top_clock_trunk: round %d %-16s latest %6.1f ps, %d pads" $round $zone \
      [dict get $latest $zone] $count]
  }
  puts [format "top_clock_trunk: round %d target %.1f ps, %d pads added" $round $target $added]
  return $added
}

puts "top_clock_trunk: $::trunk_count trunk buffers, tile internal latency $::tile_internal ps"
for { set round 0 } { $round < 3 } { incr round } {
  if { [balance_taps $round $::clock_taps] == 0 } {
    break
  }
}

# Gates on one tap differ by their trees' depths (up to 100 ps at the tree step), so each gate
# is padded at its clock pin up to the latest sink of core_clk.
proc balance_gates { round target } {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set pad_delay 22.0
  set added 0
  foreach inst [$block getInsts] {
    if { ![string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    set clock [[$inst findITerm CLK] getNet]
    if { $gated == "NULL" || $clock == "NULL" || [cts_clock_root $clock 0] != "core_clk" } {
      continue
    }
    set count [expr { int(($target - [tree_latest [get_nets [$gated getName]]]) / $pad_delay) }]
    if { $count <= 0 } {
      continue
    }
    lassign [$inst getLocation] x y
    set iterm [$inst findITerm CLK]
    $iterm disconnect
    set net $clock
    for { set index 0 } { $index < $count } { incr index } {
      set net [trunk_buffer clkpad_[string map {/ _ . _} [$inst getName]]_${round}_$index $::pad_master \
        [expr { $x / double([$block getDbUnitsPerMicron]) }] \
        [expr { $y / double([$block getDbUnitsPerMicron]) }] $net]
      incr added
    }
    $iterm connect $net
  }
  puts [format "top_clock_trunk: gate round %d target %.1f ps, %d pads added" $round $target $added]
  return $added
}

for { set round 0 } { $round < 2 } { incr round } {
  if { [balance_gates $round $::balance_target] == 0 } {
    break
  }
}

for { set round 0 } { $round < 3 } { incr round } {
  if { [balance_taps $round $::fab_taps] == 0 } {
    break
  }
}

# The trunk gets double spacing, as the builder's own root nets do. Double width left about
# 2,900 rectangle-only violations that detailed routing did not clear.
create_ndr -name clock_trunk -spacing { *2 }
set rule [$block findNonDefaultRule clock_trunk]
set ruled 0
foreach net [$block getNets] {
  if { [regexp {^(core_clk|fab_clk)$|^clknet_clk(trunk|spine|fab|pad)_} [$net getName]] } {
    $net setNonDefaultRule $rule
    incr ruled
  }
}
puts "top_clock_trunk: $ruled trunk nets on double spacing"
