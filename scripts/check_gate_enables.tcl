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

# A reader's warning means a cell of the netlist that no library holds, so it fails the
# session like an error does.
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

proc check_enables { } {
  set design [setting GATE_DESIGN]
  set netlist [readable [setting GATE_NETLIST]]

  # libraries, slow corner
  set lib_dir [setting FLOW_HOME]/platforms/asap7/lib/NLDM
  foreach vt {LVT SLVT} {
    foreach {group version} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      read_liberty [readable $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_$version]
    }
  }

  # views of the macros and the hardened tile, which the top instantiates
  if { [info exists ::env(GATE_MACRO_LIBS)] } {
    foreach lib $::env(GATE_MACRO_LIBS) {
      read_liberty [readable $lib]
    }
  }

  strictly "netlist" { read_verilog $netlist }
  strictly "link" { link_design $design }

  # clock gate enables, inferred or instantiated
  set enables {}
  foreach cell [get_cells -hierarchical *] {
    if { [string match ICG* [get_property $cell ref_name]] } {
      lappend enables [get_full_name [get_pins -of_objects $cell -filter "lib_pin_name == ENA"]]
    }
  }
  if { [llength $enables] == 0 } {
    error "$netlist holds no clock gate"
  }

  # The fanin trace stops at registers and latches, so a port among an enable's startpoints
  # reaches the enable through logic alone.
  set reached {}
  foreach enable $enables {
    foreach start [get_fanin -to [get_pins $enable] -flat -startpoints_only] {
      if { [get_property -quiet $start direction] == "input" && [get_ports -quiet [get_full_name $start]] != "" } {
        dict lappend reached [get_full_name $start] $enable
      }
    }
  }

  puts "$design: [llength $enables] clock gates, [dict size $reached] input ports reach an enable"
  foreach port [lsort -dictionary [dict keys $reached]] {
    set gates [lsort -unique [dict get $reached $port]]
    puts [format "  %-24s %3d enables, first %s" $port [llength $gates] [lindex $gates 0]]
  }
  return [dict size $reached]
}

if { [catch { check_enables } result] } {
  puts "gate enables: cannot run: $result"
  exit 1
}
if { $result > 0 } {
  puts "gate enables: FAIL"
  exit 1
}
puts "gate enables: pass"
exit 0
