# Before global routing: the port registers' hold margin (top_port_hold.tcl) for the repair that
# the global-route stage runs on its estimate. top_grt_post.tcl takes it off again before the stage
# writes its constraints.
source [file join [file dirname [info script]] top_port_hold.tcl]
port_hold_set

# The channels between tile rows carry the spine's broadcast and the pair channels' wires east and
# west past the tile corners, where the channel logic also sits. A route of commit 31915dc
# overflowed there by one horizontal track in 26 gcells, all in the gcell column at x = 106.6 um
# of the upper channel, the west corner of tile column 1 (the release route had none). A region
# adjustment of 0.15 over the channels cut their capacity further instead of replacing the
# platform's 0.25 (M2 derated by 33.3% in place of 28.1%), so the horizontal layers get 0.20 over
# the whole die. The tiles block M1 to M6 over their whole area, so this acts only in the
# channels, the strips and the logic row. With it the same placement routed with no overflow.
set top_grt_horizontal_adjustment 0.20
foreach layer {M2 M4 M6} {
  set_global_routing_layer_adjustment $layer $top_grt_horizontal_adjustment
}
puts "top_grt_pre: adjustment $top_grt_horizontal_adjustment on M2 M4 M6"
