# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# GRID
# M1 and M2 follow the rails. The M4 straps lie midway between rails and
# are of minimum width, since a wide M4 strap's spacing rule blocks the via
# stacks from nearby rails to M5 (PDN-0179).
# The M5 straps are the tile's supply pins, which the top's M6 straps cross.
define_pdn_grid -name core -voltage_domains Core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M4 -width 0.024 -spacing 0.246 -pitch 2.160 -offset 0.123 -snap_to_grid
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.376 -offset 1.000
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M4 M5}
pdngen
