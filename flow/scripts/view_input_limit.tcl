# Transition limit on the data input pins of a timing view that write_timing_model has written.
# The model carries no limit on its input pins, so without one the top's repair and sign-off never
# judge the slew that a top net brings to the cells behind a pin. The clock pins are left to the
# clock tree's own limits, and the supply pins have no timing.
proc limit_view_inputs { lib limit skip } {
  set in [open $lib]
  set text [read $in]
  close $in
  set lines {}
  set pin ""
  set count 0
  foreach line [split $text "\n"] {
    lappend lines $line
    if { [regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name] } {
      set pin $name
      continue
    }
    if { $pin ne "" && [regexp {^(\s*)direction : input;} $line -> indent] } {
      set port [regsub {\[[0-9]+\]$} $pin ""]
      if { [lsearch -exact $skip $port] < 0 } {
        lappend lines "${indent}max_transition : $limit;"
        incr count
      }
    }
    set pin ""
  }
  if { $count == 0 } {
    error "no input pin found in $lib"
  }
  set out [open $lib w]
  puts -nonewline $out [join $lines "\n"]
  close $out
  return $count
}
