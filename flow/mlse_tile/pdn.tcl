# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CELL GRID
# Rails on M1 and M2, straps on M5. The straps are the tile's supply pins,
# which the top joins from M8.
define_pdn_grid -name tile -voltage_domains CORE -pins M5
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 2.88 -offset 1.08 -extend_to_boundary
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}

# MACRO GRID
# The register files bring VDD and VSS out as M4 bars across their width, so
# the M5 straps that cross them take vias down.
define_pdn_grid -name register_files -voltage_domains CORE -macro -cells fakeregfile_64x64 \
    -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid register_files -layers {M4 M5}
