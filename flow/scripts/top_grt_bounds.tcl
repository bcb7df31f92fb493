# Global routing reads the slew of long bus wires 1.14 to 1.92 times lower than the extraction,
# which adds the coupling between neighbouring bus wires. Long wires get repeaters before routing.
# Wide select nets are split, since the extraction reads their far loads up to twice as slow.
set_dont_use $::env(DONT_USE_CELLS)
set_max_fanout 32 [current_design]
estimate_parasitics -placement
repair_design -max_wire_length 80 -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
