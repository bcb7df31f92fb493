# OpenROAD: master and location of the instances of SLEW_INSTANCES in each database of
# SLEW_DATABASES, and the fanout and span of the signal nets in the first one

set channel [open $::env(SLEW_INSTANCES)]
set names [split [string trim [read $channel]] "\n"]
close $channel

set first 1
foreach stage $::env(SLEW_DATABASES) {
  set db [odb::dbDatabase_create]
  odb::read_db $db $::env(SLEW_RESULTS)/$stage.odb
  set block [[$db getChip] getBlock]

  foreach name $names {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]]
    }
    if { $inst eq "NULL" } {
      puts "cell $stage $name absent"
    } else {
      puts "cell $stage $name [[$inst getMaster] getName] [$inst getLocation]"
    }
  }

  # loads and pin spans of each signal net, ports counted
  if { $first } {
    set bounds {16 24 32 48 64 96}
    foreach bound $bounds {
      set over($bound) 0
    }
    set spans {60 80 90 100 120}
    foreach span $spans {
      set longer($span) 0
    }
    set dbu [[$db getTech] getDbUnitsPerMicron]
    set wide {}
    foreach net [$block getNets] {
      if { [$net getSigType] ne "SIGNAL" } {
        continue
      }
      set loads [expr { [$net getITermCount] + [$net getBTermCount] - 1 }]
      foreach bound $bounds {
        if { $loads > $bound } {
          incr over($bound)
        }
      }
      if { $loads > 56 } {
        lappend wide [list [$net getName] $loads]
      }
      set xs {}
      set ys {}
      foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
        lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
      }
      if { [llength $xs] > 1 } {
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set width [expr { ([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) \
          / double($dbu) }]
        foreach span $spans {
          if { $width > $span } {
            incr longer($span)
          }
        }
      }
    }
    foreach bound $bounds {
      puts "fanout $stage: $over($bound) signal nets over $bound loads"
    }
    foreach span $spans {
      puts "span $stage: $longer($span) signal nets with a half perimeter over $span um"
    }
    foreach entry [lsort -integer -decreasing -index 1 $wide] {
      puts "fanout $stage: [lindex $entry 0] [lindex $entry 1]"
    }
    set first 0
  }
  odb::dbDatabase_destroy $db
}
