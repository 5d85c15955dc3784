# ==============================================================================
# extract.tcl : parasitics and timing of a routed stage
# ==============================================================================

# STAGE names the database (route, eco). Extraction drops the router's
# patches from the wires in memory, so it runs in a session of its own that
# writes no database.
source $::env(PROJECT)/flow/scripts/read_views.tcl

set stage $::env(STAGE)
read_db $::env(BUILD)/$stage.odb

set ::clock_tree_built 1
read_sdc $project/constraints/$level.flow.sdc

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

# The technology LEF gives no resistance, so each layer takes the platform's
# per-micron value at its drawn width, the figures that sign-off uses.
#   layer  ohm per square or per cut
set layer_resistance {
  M1  1.268   M2  0.832   M3  0.654   M4  0.487   M5  0.463   M6  0.380
  M7  0.401   V1 17.2     V2 17.2     V3 17.2     V4 11.8     V5 11.8
  V6  8.2
}
set tech [ord::get_db_tech]
foreach {layer ohms} $layer_resistance {
  [$tech findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(BUILD)/$stage.spef

foreach corner $corners {
  read_spef -corner $corner $::env(BUILD)/$stage.spef
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

source $project/flow/scripts/stage_report.tcl
