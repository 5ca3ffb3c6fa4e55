# the tiles' own supply pin is VDD inside the tile and joins the switched rail here
add_global_connection -net VDD -inst_pattern {(?!u_tile_).*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD_TILE -inst_pattern {u_tile_.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_TILE

# rails and M5/M6 straps for the top's cells in the channels and margins
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.1 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}

# M7 straps cross every tile at 11.334 um, a sixteenth of the tile pitch of 181.344 um, so that every
# tile sees its M6 pins fed at the same points; a VDD_TILE and a VSS strap stand either side of each
# tile's centre line
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.5 -pitch 11.334 -offset 4.938 -nets {VDD_TILE VSS VDD}

# M8 and M9 mesh for all three supplies; every bump at 50 um pitch lands on a strap of its net
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 2.0 -pitch 12.5 -offset 2.0 -nets {VDD_TILE VSS VDD}
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.0 -pitch 12.5 -offset 2.0 -nets {VDD_TILE VSS VDD}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# the deck wants M6-M7 cuts further apart than pdngen's default array
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
# M8-M9 cuts spaced as the deck's wide-via rule wants
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tile supply pins take the M7 straps that cross them
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells dmsr_tile -halo {1 1 1 1}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}
