read_db $::env(HANDOFF_DB)
set lef $::env(HANDOFF_LEF)
write_abstract_lef -bloat_occupied_layers $lef

# signal pins on the north and west edges, supply pins on M9, read back from the written LEF
set stream [open $lef]
set pin ""
set faults {}
set groups [dict create]
while { [gets $stream line] >= 0 } {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    SIZE {
      set height [lindex $words 3]
    }
    PIN {
      set pin [lindex $words 1]
    }
    USE {
      set use [lindex $words 1]
    }
    LAYER {
      set layer [lindex $words 1]
    }
    OBS {
      set pin ""
    }
    RECT {
      if { $pin == "" } {
        continue
      }
      lassign [lrange $words 1 4] x1 y1 x2 y2
      if { $use in {POWER GROUND} } {
        set edge supply
        if { $layer != "M9" } {
          lappend faults "$pin on $layer"
        }
      } elseif { $y2 == $height } {
        set edge north
      } elseif { $x1 == 0 } {
        set edge west
      } else {
        lappend faults "$pin at ($x1 $y1) on neither the north nor the west edge"
        continue
      }
      dict incr groups "$edge $layer"
    }
  }
}
close $stream

dict for {group count} $groups {
  puts "abstract: $count shapes on the $group"
}
foreach edge {north west supply} {
  if { [dict size [dict filter $groups key "$edge *"]] == 0 } {
    lappend faults "no pin shape on the $edge"
  }
}
if { [llength $faults] } {
  file delete $lef
  error "abstract: [llength $faults] pin shapes misplaced, the first: [lindex $faults 0]"
}
