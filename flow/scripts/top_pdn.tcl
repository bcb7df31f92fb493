source [file join [file dirname [info script]] top_floorplan.tcl]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rows, strips and channels, with the upper layers over everything
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 pairs stand 2.7 um apart because the rails are too resistive to carry a cell's current further.
# A pair next to a FIFO macro can fall inside its halo and leave the strip's edge on the rails alone.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 1.0
# M8 alternates rails every 5.4 um, so that both rails have the same strap count in the band and
# the logic row, and each FIFO's M7 straps cross three M8 straps of their own net
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 5.4

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 and V7 arrays break the via spacing rule of the kit
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tiles, joined from the M7 straps to their M6 supply pins
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells $floorplan::tile_master -grid_over_boundary
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# FIFO macros, M5 and M6 straps over each one reaching its M4 supply pins, M7 straps up to the band's M8
define_pdn_grid -name fifos -voltage_domains CORE -macro -cells $floorplan::fifo_master \
  -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid fifos -layer M5 -width 0.12 -spacing 0.456 -pitch 1.152 -offset 0.3
add_pdn_stripe -grid fifos -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid fifos -layer M7 -width 0.288 -spacing 1.872 -pitch 4.32 -offset 1.0
add_pdn_connect -grid fifos -layers {M4 M5}
add_pdn_connect -grid fifos -layers {M5 M6}
add_pdn_connect -grid fifos -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid fifos -layers {M7 M8} -cut_pitch 0.078
