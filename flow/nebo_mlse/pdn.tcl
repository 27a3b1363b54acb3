# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 reach the power layers through M7 straps. M8 and M9
# carry the supply over the whole die, and the chip's grid joins the M9
# straps at points 25 um apart along each rail (doc/integration.rst). The
# straps were sized for the 0.9 W of release 1.0's estimate, so M8 and M9
# straps have the layers' largest width of 2 um, 6 um apart.
# Straps over 1 um wide need 1 um between them on M8 and M9. The M9 straps
# are the top's supply pins, where the chip's grid joins it.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.16
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.25 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
# Vias between M6 and M7 at the default pitch break the spacing rule.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
# Vias between M8 and M9 at the default pitch break the GDS check.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# TILES
# A tile brings its supply out on M5 straps. Stacked vias from M5 straight
# to M8 would leave M6 pads taller than M6's 0.64 um width limit and V6 cuts
# closer than 45 nm, so M6 straps of the top's own cross the tiles, take the
# tiles' M5 straps below and meet the M7 straps above through spaced vias.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells mlse_tile -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid tiles -layer M6 -width 0.288 -spacing 0.288 -pitch 3.24 -offset 1.62
add_pdn_connect -grid tiles -layers {M5 M6}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.078}
