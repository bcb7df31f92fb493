# Before global routing: the port registers' hold margin (top_port_hold.tcl) for the repair that
# the global-route stage runs on its estimate. top_grt_post.tcl takes it off again before the stage
# writes its constraints.
source [file join [file dirname [info script]] top_port_hold.tcl]
port_hold_set
