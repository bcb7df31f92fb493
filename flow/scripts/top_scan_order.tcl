# The chains were stitched by location before the clock tree stood. Once it stands, each chain of
# the top is stitched again in the same flops, ordered by the buffer that clocks them, so that
# consecutive flops share a leaf wherever the chain allows. Scan hold then needs no buffers between
# flops under one leaf.

set block [ord::get_db_block]

# the net that clocks a flop, and the chain behind each scan input port
proc scan_leaf { inst } {
  return [[[$inst findITerm CLK] getNet] getName]
}

# the flop whose scan input a net reaches, through buffers that placement may have added
proc scan_next { net } {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [[$iterm getMTerm] getName] == "SI" && [string match SDF* [[$inst getMaster] getName]] } {
      return $inst
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] } {
      set found [scan_next [[$inst findITerm Y] getNet]]
      if { $found != "" } {
        lappend ::scan_buffers [$inst getName]
        return $found
      }
    }
  }
  return ""
}

proc scan_chain_members { block chain } {
  set members {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while { [set next [scan_next $net]] != "" } {
    lappend members $next
    set net [[$next findITerm QN] getNet]
  }
  return $members
}

# chains of the top alone, the tiles' scan ports excepted
set tile_chains 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "mscg_tile" } {
    incr tile_chains [llength [lsearch -all -glob [lmap term [[$inst getMaster] getMTerms] { $term getName }] {scan_in*}]]
  }
}
set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in\[*\]}]]

set ::scan_buffers {}
set moved 0
for { set chain $tile_chains } { $chain < $chains } { incr chain } {
  set members [scan_chain_members $block $chain]
  if { [llength $members] < 2 } {
    error "top_scan_order: chain $chain has [llength $members] flops"
  }

  # The last flop keeps its place, since a chain never ends on a synchronizer's first stage.
  set last [lindex $members end]
  set body [lrange $members 0 end-1]

  # leaves in the order in which the old chain first reached them, flops of a leaf by location
  set leaf_order [dict create]
  set entries {}
  foreach inst $body {
    set leaf [scan_leaf $inst]
    if { ![dict exists $leaf_order $leaf] } {
      dict set leaf_order $leaf [dict size $leaf_order]
    }
    lassign [$inst getLocation] x y
    lappend entries [list [dict get $leaf_order $leaf] $y $x $inst]
  }
  set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $entries]]] {
    lindex $entry 3
  }]
  lappend ordered $last

  # stitch again from the scan input, over the same output nets
  set first_net [[[lindex $members 0] findITerm SI] getNet]
  foreach inst $members {
    [$inst findITerm SI] disconnect
  }
  set net $first_net
  set breaks 0
  set previous ""
  foreach inst $ordered {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if { $previous != "" && [scan_leaf $previous] != [scan_leaf $inst] } {
      incr breaks
    }
    set previous $inst
  }
  if { $net != [[[lindex $members end] findITerm QN] getNet] } {
    error "top_scan_order: chain $chain no longer ends on its last flop"
  }
  incr moved [llength $ordered]
  puts "top_scan_order: chain $chain, [llength $ordered] flops under [expr { $breaks + 1 }] leaves in turn"
}
# buffers of the old chain that now drive nothing
# A buffer of the old chains that now drives nothing goes, and then so may the one before it.
set removed 0
set remaining [lsort -unique $::scan_buffers]
set changed 1
while { $changed } {
  set changed 0
  foreach name $remaining {
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if { [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set changed 1
    }
  }
}
puts "top_scan_order: $moved flops stitched again, $removed buffers of the old chains removed"
