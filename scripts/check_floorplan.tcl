set tile_utilization 58.0
set tile_master mscg_tile
set fifo_master fakeregfile_128x64
set failures 0

proc fail { message } {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    error "setting $name is not given"
  }
  return $::env($name)
}

proc load_block { name } {
  set file [setting $name]
  if { ![file readable $file] } {
    error "cannot read $file"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set chip [$db getChip]
  if { $chip == "NULL" || [$chip getBlock] == "NULL" } {
    error "$file holds no design"
  }
  return [$chip getBlock]
}

proc microns { block value } {
  return [expr { double($value) / [$block getDbUnitsPerMicron] }]
}

proc level { block layer_name } {
  set layer [[[$block getDataBase] getTech] findLayer $layer_name]
  if { $layer == "NULL" } {
    error "no layer $layer_name"
  }
  return [$layer getRoutingLevel]
}

# share of the standard cells that are placed
proc placed_share { block } {
  set cells 0
  set placed 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] == "BLOCK" } {
      continue
    }
    incr cells
    if { [$inst isPlaced] } {
      incr placed
    }
  }
  return [expr { $cells ? double($placed) / $cells : 0.0 }]
}

proc is_filler { master } {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

# layers of a port's pins
proc pin_layers { bterm } {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

# the die edge that a port's pins touch
proc pin_edge { block bterm } {
  set die [$block getDieArea]
  set edges {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [$box xMin] <= [$die xMin] } { lappend edges west }
      if { [$box xMax] >= [$die xMax] } { lappend edges east }
      if { [$box yMin] <= [$die yMin] } { lappend edges south }
      if { [$box yMax] >= [$die yMax] } { lappend edges north }
    }
  }
  return [lsort -unique $edges]
}

# the input port behind a net, through buffers, inverters and clock gates
proc net_root { net } {
  for {set depth 0} {$depth < 64 && $net != "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# the next link of a scan chain on a net: a flop's SI, a tile's scan input or a scan output port
proc chain_next { net depth } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if { $pin == "SI" && [string match SDF* [[$inst getMaster] getName]] } {
      lappend found [list flop $inst]
    } elseif { [string match scan_in* $pin] && [[$inst getMaster] getType] == "BLOCK" } {
      lappend found [list block $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if { [string match scan_out* [$bterm getName]] } {
      lappend found [list port $bterm]
    }
  }
  if { [llength $found] == 0 && $depth < 8 } {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
        set output [$inst findITerm Y]
        if { [$output getNet] != "NULL" } {
          lappend found {*}[chain_next [$output getNet] [expr { $depth + 1 }]]
        }
      }
    }
  }
  return $found
}

# every scan flop lies on exactly one chain from scan_in[k] to scan_out[k], clocked from one port
proc check_chains { block label stitched } {
  set scan_flops {}
  set plain_flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { [string match SDF* $master] } {
      lappend scan_flops $inst
    } elseif { [regexp {^DFF[HL]Q} $master] } {
      lappend plain_flops $inst
    }
  }
  if { [llength $scan_flops] == 0 } {
    puts "$label: no scan flops yet"
    return
  }
  if { [llength $plain_flops] } {
    fail "$label: [llength $plain_flops] flops without scan, such as [[lindex $plain_flops 0] getName]"
  }
  foreach flop $scan_flops {
    if { [net_root [[$flop findITerm SE] getNet]] != "scan_en" } {
      fail "$label: [$flop getName] has its scan enable off scan_en"
      break
    }
  }
  if { !$stitched } {
    puts "$label: [llength $scan_flops] scan flops, chains not run before placement"
    return
  }
  set visited [dict create]
  set chains 0
  foreach bterm [$block getBTerms] {
    if { ![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain] } {
      continue
    }
    incr chains
    set net [$bterm getNet]
    set length 0
    set clocks {}
    set end ""
    while { $net != "NULL" && $end == "" } {
      set next [chain_next $net 0]
      if { [llength $next] != 1 } {
        fail "$label: chain $chain has [llength $next] links after [$net getName]"
        break
      }
      lassign [lindex $next 0] kind object
      if { $kind == "port" } {
        set end [$object getName]
      } elseif { $kind == "block" } {
        set tile [$object getInst]
        set output [string map {scan_in scan_out} [[$object getMTerm] getName]]
        set net [[$tile findITerm $output] getNet]
      } else {
        if { [dict exists $visited $object] } {
          fail "$label: [$object getName] lies on two chains"
          break
        }
        dict set visited $object $chain
        lappend clocks [net_root [[$object findITerm CLK] getNet]]
        incr length
        set net [[$object findITerm QN] getNet]
      }
    }
    if { $end != "" && $end != "scan_out\[$chain\]" } {
      fail "$label: chain $chain ends at $end"
    }
    set clocks [lsort -unique $clocks]
    if { [llength $clocks] > 1 } {
      fail "$label: chain $chain mixes the clocks $clocks"
    }
    puts "$label: chain $chain holds $length flops on [expr { $clocks == "" ? "no clock" : $clocks }]"
  }
  if { [dict size $visited] != [llength $scan_flops] } {
    fail "$label: [expr { [llength $scan_flops] - [dict size $visited] }] of [llength $scan_flops] scan flops lie on no chain"
  }
}

# tile: utilization at the floorplan, routing layers, scan
proc check_tile { } {
  global tile_utilization
  set block [load_block TILE_FLOORPLAN_DB]
  set core [$block getCoreArea]
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![is_filler $master] } {
      set cells [expr { $cells + double([$master getWidth]) * [$master getHeight] }]
    }
  }
  set utilization [expr { 100.0 * $cells / ([$core dx] * double([$core dy])) }]
  puts [format "tile: utilization at the floorplan %.2f%%" $utilization]
  if { abs($utilization - $tile_utilization) > 1.0 } {
    fail [format "tile: utilization %.2f%% is not within a point of %.0f%%" $utilization $tile_utilization]
  }

  set block [load_block TILE_DB]
  set top_layer [setting TILE_MAX_ROUTING_LAYER]
  if { $top_layer != "M6" } {
    fail "tile: routing layers end at $top_layer, not M6"
  }
  set limit [level $block M6]
  foreach bterm [$block getBTerms] {
    foreach layer [pin_layers $bterm] {
      if { [level $block $layer] > $limit } {
        fail "tile: port [$bterm getName] has a pin on $layer"
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $limit } {
          fail "tile: supply [$net getName] has a wire on [[$box getTechLayer] getName]"
          break
        }
      }
    }
  }
  check_chains $block tile 1
}

proc check_top { } {
  global tile_master fifo_master
  set file [setting TOP_DB]
  if { ![file readable $file] } {
    error "cannot read $file"
  }
  set stage [setting TOP_STAGE]
  if { $stage ni {floorplan place} } {
    error "TOP_STAGE is floorplan or place, not $stage"
  }
  read_db $file
  set block [ord::get_db_block]
  set placed [placed_share $block]
  if { $stage == "place" && $placed < 1.0 } {
    error [format "$file is given as placed, but %.1f%% of its cells are placed" [expr { 100 * $placed }]]
  }
  puts "top: $file"
  set die [$block getDieArea]
  set die_w [microns $block [$die dx]]
  set die_h [microns $block [$die dy]]
  set aspect [expr { max($die_w, $die_h) / min($die_w, $die_h) }]
  puts [format "top: die %.3f x %.3f um, aspect ratio %.3f" $die_w $die_h $aspect]
  if { $aspect < 1.0 || $aspect > 1.3 } {
    fail [format "top: aspect ratio %.3f is outside 1.0 to 1.3" $aspect]
  }

  # macros: orientation, halo and rows kept clear
  set pairs [dict create]
  set tiles [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] != "BLOCK" } {
      continue
    }
    set name [$inst getName]
    set orient [$inst getOrient]
    if { [$master getName] == $fifo_master } {
      if { ![regexp {u_fifo_(in|out)_([0-9]+)(?:$|[./])} $name -> side shift] } {
        fail "top: macro $name names no FIFO side and shift"
        continue
      }
      set expected [expr { $side == "in" ? "MY" : "R0" }]
      dict set pairs $shift $side $inst
    } elseif { [$master getName] == $tile_master } {
      if { ![regexp {(?:^|[./])u_tile_([0-9]+)$} $name -> shift] } {
        fail "top: tile $name has no shift index"
        continue
      }
      dict set tiles $shift $inst
      set expected ""
    } else {
      fail "top: unknown macro $name of [$master getName]"
      continue
    }
    if { $expected != "" && $orient != $expected } {
      fail "top: $name stands in $orient, not $expected"
    }
    if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
      fail "top: $name is [$inst getPlacementStatus], not fixed"
    }
    set halo [$inst getHalo]
    if { $halo == "NULL" || min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]) <= 0 } {
      fail "top: $name has no halo on every side"
      continue
    }
    set box [$inst getBBox]
    set x0 [expr { [$box xMin] - [$halo xMin] }]
    set y0 [expr { [$box yMin] - [$halo yMin] }]
    set x1 [expr { [$box xMax] + [$halo xMax] }]
    set y1 [expr { [$box yMax] + [$halo yMax] }]
    foreach row [$block getRows] {
      set r [$row getBBox]
      if { [$r xMin] < $x1 && [$r xMax] > $x0 && [$r yMin] < $y1 && [$r yMax] > $y0 } {
        fail "top: row [$row getName] enters the keep-out of $name"
        break
      }
    }
  }
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] == "BLOCK" } {
      lappend macros $inst
    }
  }
  set core [$block getCoreArea]
  foreach a $macros {
    set box [$a getBBox]
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      fail "top: [$a getName] lies outside the core"
    }
    foreach b $macros {
      set other [$b getBBox]
      if { $a != $b && [$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
        && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax] } {
        fail "top: [$a getName] overlaps [$b getName]"
      }
    }
  }
  if { [dict size $pairs] == 0 || [dict size $tiles] != [dict size $pairs] } {
    fail "top: [dict size $tiles] tiles against [dict size $pairs] FIFO pairs"
  }

  # tiles east of the middle are mirrored, and channels between them are 12 um or less
  set middle [expr { ([$die xMin] + [$die xMax]) / 2.0 }]
  set boxes {}
  dict for {shift inst} $tiles {
    set box [$inst getBBox]
    set centre [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
    set expected [expr { $centre > $middle ? "MY" : "R0" }]
    if { [$inst getOrient] != $expected } {
      fail "top: tile [$inst getName] stands in [$inst getOrient], not $expected"
    }
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set widest 0.0
  foreach a $boxes {
    lassign $a ax0 ay0 ax1 ay1
    foreach b $boxes {
      lassign $b bx0 by0 bx1 by1
      if { $bx0 >= $ax1 && $by0 < $ay1 && $by1 > $ay0 } {
        set gap [microns $block [expr { $bx0 - $ax1 }]]
      } elseif { $by0 >= $ay1 && $bx0 < $ax1 && $bx1 > $ax0 } {
        set gap [microns $block [expr { $by0 - $ay1 }]]
      } else {
        continue
      }
      if { $gap > 0 && $gap < 40 && $gap > $widest } {
        set widest $gap
      }
    }
  }
  puts [format "top: widest channel between tiles %.3f um" $widest]
  if { $widest > 12.0 } {
    fail [format "top: a channel between tiles is %.3f um wide" $widest]
  }

  # pairs: inbound west of outbound, pins facing the strip, above the shift's tile column
  set spans [dict create]
  dict for {shift sides} $pairs {
    if { ![dict exists $sides in] || ![dict exists $sides out] } {
      fail "top: shift $shift has no full FIFO pair"
      continue
    }
    set inbound [[dict get $sides in] getBBox]
    set outbound [[dict get $sides out] getBBox]
    if { [$inbound xMax] >= [$outbound xMin] } {
      fail "top: the macros of shift $shift do not face each other"
    }
    dict set spans $shift [list [$inbound xMin] [$outbound xMax]]
    if { [dict exists $tiles $shift] } {
      set tile [[dict get $tiles $shift] getBBox]
      set centre [expr { ([$inbound xMin] + [$outbound xMax]) / 2.0 }]
      set reach [expr { 12 * [$block getDbUnitsPerMicron] }]
      if { $centre < [$tile xMin] - $reach || $centre > [$tile xMax] + $reach } {
        fail "top: the pair of shift $shift is not above its tile's column"
      }
      if { [$inbound yMin] < [$tile yMax] } {
        fail "top: the pair of shift $shift is not above its tile"
      }
    }
  }

  # ports: sides, layers, and fabric pins over their pair
  set top_layer [setting TOP_MAX_ROUTING_LAYER]
  if { $top_layer != "M7" } {
    fail "top: signal routing ends at $top_layer, not M7"
  }
  set limit [level $block M7]
  set sampled 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    incr sampled
    set edges [pin_edge $block $bterm]
    set layers [pin_layers $bterm]
    if { [llength $layers] == 0 } {
      fail "top: port $name has no pin"
      continue
    }
    foreach layer $layers {
      if { [level $block $layer] > $limit } {
        fail "top: port $name has a pin on $layer"
      }
    }
    if { [string match fab_* $name] } {
      if { $edges != "north" } {
        fail "top: port $name lies on '$edges', not north"
      }
      if { [regexp {^fab_(in|out)_(tdata|tvalid|tlast|tready)\[([0-9]+)\]$} $name -> side kind bit] } {
        if { [llength [lsearch -all -inline -not -regexp $layers {^M[57]$}]] } {
          fail "top: port $name is on $layers, not M5 or M7"
        }
        set shift [expr { $kind == "tdata" ? $bit / 64 : $bit }]
        if { [dict exists $spans $shift] } {
          lassign [dict get $spans $shift] left right
          set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
          if { [$box xMin] < $left || [$box xMax] > $right } {
            fail "top: port $name is not above the pair of shift $shift"
          }
        }
      } elseif { $name ni {fab_clk fab_rst_n} } {
        fail "top: unknown fabric port $name"
      }
    } elseif { [regexp {^(core_clk|core_rst_n|ingress_.*|status_.*|scan_.*)$} $name] } {
      if { $edges != "west" } {
        fail "top: port $name lies on '$edges', not west"
      }
    } else {
      fail "top: port $name has no side"
    }
  }
  puts "top: $sampled ports sampled"

  # supply on M8 and M9, every supply pin joined to the grid
  # Before placement the grid is checked without the cells that are not placed yet.
  set grid_options [expr { $stage == "floorplan" ? "-floorplanning" : "" }]
  if { $stage == "floorplan" } {
    puts "top: supply pins of the standard cells not run before placement"
  }
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if { $net == "NULL" } {
      fail "top: no supply net $net_name"
      continue
    }
    if { [catch { check_power_grid -net $net_name {*}$grid_options } message] } {
      fail "top: $net_name is not one connected grid ($message)"
    }
    set layers {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] } {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
    foreach layer {M8 M9} {
      if { $layer ni $layers } {
        fail "top: $net_name has no straps on $layer"
      }
    }
  }
  check_chains $block top [expr { $stage == "place" }]
}

if { [catch { check_tile; check_top } message] } {
  puts "FAIL: $message"
  exit 1
}
if { $failures } {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: pass"
exit 0
