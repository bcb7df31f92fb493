# The tree builder would give the FIFO macros a tree of their own, balanced to the tiles and
# not to the registers beside them. Their clock pins are taken off before the tree is built
# (first call) and hung on the register tree of the same clock once it stands (second call).

proc cts_clock_root { net { through_gates 1 } } {
  while { $net != "NULL" } {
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
      if { !$through_gates } {
        return ""
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# earliest arrival at the net's driver in ps, the fast corner's in a two-corner session
proc cts_fast_arrival { net } {
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    set bterm [lindex [$net getBTerms] 0]
    return [get_property [get_ports [$bterm getName]] arrival_min_rise]
  }
  set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  return [get_property $pin arrival_min_rise]
}

set block [ord::get_db_block]
if { ![info exists ::macro_clock_pins] } {
  set ::macro_clock_pins {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] != "fakeregfile_128x64" } {
      continue
    }
    foreach pin {wclk rclk} {
      set iterm [$inst findITerm $pin]
      set root [cts_clock_root [$iterm getNet]]
      if { $root == "" } {
        error "top_cts: [$inst getName]/$pin has no clock port behind it"
      }
      lappend ::macro_clock_pins [list [$inst getName] $pin $root]
      $iterm disconnect
    }
  }
  puts "top_cts: [llength $::macro_clock_pins] macro clock pins taken off the clock nets"
  source [file join [file dirname [info script]] top_clock_zones.tcl]
} else {
  # leaves of the register tree, by clock, that no clock gate drives
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if { ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || [string match ICG* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    set box [$inst getBBox]
    dict lappend leaves [cts_clock_root $net 0] [list [$box xMin] [$box yMin] $net]
  }

  # branch points of the tree, by clock: nets driven by the tree's own buffers
  set branches [dict create]
  foreach inst [$block getInsts] {
    if { ![regexp {^(clkbuf|delaybuf|clktrunk|clktap|clkpad|clkfab)} [$inst getName]] } {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    set box [$inst getBBox]
    dict lappend branches [cts_clock_root $net 0] \
      [list [$box xMin] [$box yMin] $net [cts_fast_arrival $net]]
  }

  # A macro needs 50 ps of hold at every corner, so it is clocked ahead of the registers beside
  # it. Each clock pin gets a buffer of its own beside the nearest branch whose fast-corner
  # arrival is the lead below that of the nearest register leaf. The buffer keeps the wire to
  # the macro off the branch, which would otherwise slow every register below it.
  set lead 75.0
  set buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
  set count 0
  foreach entry $::macro_clock_pins {
    lassign $entry name pin root
    set inst [$block findInst $name]
    set iterm [$inst findITerm $pin]
    set box [$iterm getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set best ""
    set distance inf
    foreach leaf [dict get $leaves $root] {
      lassign $leaf lx ly net
      set d [expr { abs($lx - $x) + abs($ly - $y) }]
      if { $d < $distance } {
        set distance $d
        set best $net
      }
    }
    if { $best == "" } {
      error "top_cts: no leaf of $root for $name/$pin"
    }

    set leaf_arrival [cts_fast_arrival $best]
    set chosen ""
    set distance inf
    foreach branch [dict get $branches $root] {
      lassign $branch bx by net arrival
      if { $arrival > $leaf_arrival - $lead } {
        continue
      }
      set d [expr { abs($bx - $x) + abs($by - $y) }]
      if { $d < $distance } {
        set distance $d
        set chosen $net
        set location [list $bx $by]
      }
    }
    if { $chosen == "" } {
      error "top_cts: no branch of $root is $lead ps ahead of the leaf near $name/$pin"
    }

    set buffer [odb::dbInst_create $block $buffer_master "clkbuf_macro_$count"]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "clknet_macro_$count"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $chosen
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    incr count
    puts [format "top_cts: %s/%s behind %s, %.1f ps ahead of its leaf at the fast corner, %.1f um away" \
      $name $pin [$chosen getName] [expr { $leaf_arrival - [cts_fast_arrival $chosen] }] \
      [expr { $distance / double([$block getDbUnitsPerMicron]) }]]
  }
  puts "top_cts: [llength $::macro_clock_pins] macro clock pins joined to the register tree"
  unset ::macro_clock_pins
}
