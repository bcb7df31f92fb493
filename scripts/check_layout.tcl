set failures 0

proc fail { message } {
  global failures
  puts "FAIL: $message"
  incr failures
}

# gaps between neighbouring groups of tiles along one axis, from their spans on that axis
proc channel_gaps { spans } {
  set groups {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if { [llength $groups] && $low < [lindex $groups end 1] } {
      lset groups end 1 [expr { max($high, [lindex $groups end 1]) }]
    } else {
      lappend groups [list $low $high]
    }
  }
  set gaps {}
  for {set i 1} {$i < [llength $groups]} {incr i} {
    lappend gaps [expr { [lindex $groups $i 0] - [lindex $groups [expr { $i - 1 }] 1] }]
  }
  return $gaps
}

proc check { } {
  if { ![info exists ::env(LAYOUT_DB)] || $::env(LAYOUT_DB) == "" } {
    error "LAYOUT_DB is not given"
  }
  set file $::env(LAYOUT_DB)
  if { ![file readable $file] } {
    error "cannot read $file"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set chip [$db getChip]
  if { $chip == "NULL" || [$chip getBlock] == "NULL" } {
    error "$file holds no design"
  }
  set block [$chip getBlock]
  set level [$block getName]
  set micron [$block getDbUnitsPerMicron]
  set stage place
  if { [info exists ::env(LAYOUT_STAGE)] && $::env(LAYOUT_STAGE) != "" } {
    set stage $::env(LAYOUT_STAGE)
  }
  if { $stage ni {floorplan place} } {
    error "LAYOUT_STAGE is floorplan or place, not $stage"
  }
  puts "$level: $file"

  # The share counts logic cells only. Well taps, tie cells, fillers and decaps have no path to
  # time, and macros carry no threshold voltage of their own.
  set logic 0
  set slvt 0
  set placed_area 0.0
  set unplaced 0
  set tiles {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set type [$master getType]
    if { ![$inst isPlaced] } {
      incr unplaced
    }
    set filler [expr { $type == "CORE_SPACER" || [string match DECAP* $name] || [string match FILL* $name] }]
    if { !$filler } {
      set placed_area [expr { $placed_area + double([$master getWidth]) * [$master getHeight] }]
    }
    if { $type == "BLOCK" && $name == "mscg_tile" } {
      lappend tiles [$inst getBBox]
    }
    if { $filler || $type ni {CORE CORE_FEEDTHRU} } {
      continue
    }
    incr logic
    if { [string match *_SL $name] } {
      incr slvt
    }
  }
  if { $logic == 0 } {
    error "$file holds no logic cells"
  }
  if { $stage == "place" && $unplaced } {
    error "$file is given as placed, but $unplaced of its cells are not placed"
  }

  # Placement buffers and resizes cells, so the share and utilization are taken from a placed level.
  if { $stage == "place" } {
    set share [expr { 100.0 * $slvt / $logic }]
    puts [format "%s: SLVT %d of %d logic cells, %.2f%% (limit 32%%)" $level $slvt $logic $share]
    if { $share > 32.0 } {
      fail [format "%s: SLVT share %.2f%% is above 32%%" $level $share]
    }
    set core [$block getCoreArea]
    set utilization [expr { 100.0 * $placed_area / ([$core dx] * double([$core dy])) }]
    puts [format "%s: core utilization %.2f%% (cells, taps and macros over the core)" $level $utilization]
  } else {
    puts "$level: SLVT share and core utilization not run before placement"
  }

  if { $level != "yapok_mscg" } {
    return
  }

  # top: die shape and channels between the tile columns and rows
  set die [$block getDieArea]
  set width [expr { double([$die dx]) / $micron }]
  set height [expr { double([$die dy]) / $micron }]
  set aspect [expr { max($width, $height) / min($width, $height) }]
  puts [format "%s: die %.3f x %.3f um, aspect ratio %.3f (limit 1.0 to 1.3)" $level $width $height $aspect]
  if { $aspect > 1.3 } {
    fail [format "%s: aspect ratio %.3f is above 1.3" $level $aspect]
  }

  if { [llength $tiles] == 0 } {
    error "$file holds no mscg_tile instance"
  }
  set columns {}
  set rows {}
  foreach box $tiles {
    lappend columns [list [$box xMin] [$box xMax]]
    lappend rows [list [$box yMin] [$box yMax]]
  }
  foreach axis {column row} spans [list $columns $rows] {
    set gaps [channel_gaps $spans]
    if { [llength $gaps] == 0 } {
      fail "$level: the tiles form a single $axis"
    }
    set index 0
    foreach gap $gaps {
      set microns [expr { double($gap) / $micron }]
      puts [format "%s: channel %d between tile ${axis}s %.3f um (limit 12 um)" $level $index $microns]
      if { $microns > 12.0 } {
        fail [format "%s: channel %d between tile ${axis}s is %.3f um wide" $level $index $microns]
      }
      incr index
    }
  }
}

if { [catch { check } message] } {
  puts "FAIL: $message"
  exit 1
}
if { $failures } {
  puts "check_layout: $failures failures"
  exit 1
}
puts "check_layout: pass"
exit 0
