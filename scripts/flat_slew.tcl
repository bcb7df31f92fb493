source [file join [file dirname [info script]] flat_design.tcl]

# Sign-off judges the top with the tile's timing view, whose input pins carry no transition limit,
# so the slew that a top net brings to the cells inside a tile is judged here, on both netlists.
set count [sta::max_slew_violation_count]
report_check_types -max_slew -violators -max_count 20 -no_line_splits -digits 1

set verdict [expr { $count > 0 ? "FAIL" : "pass" }]
puts "flat slew $design $corner: $count pins over their transition limit, $verdict"
if { $count > 0 } {
  exit 1
}
