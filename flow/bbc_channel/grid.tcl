# ==============================================================================
# grid.tcl : channel partition power grid, M1 to M6
# ==============================================================================

source $::env(PROJECT)/flow/scripts/read_views.tcl

read_db $::env(BUILD)/floorplan.odb

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Rails and straps
# ------------------------------------------------------------------------------

# The M6 straps are the partition's supply pins. The top lands its M7 straps
# on them, so their 5.4 um pitch also sets where the top can connect.
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

pdngen

write_db $::env(BUILD)/grid.odb
