# ==============================================================================
# views.tcl : timing view of a placed partition at one corner
# ==============================================================================

# Run once per corner, with CORNER set, so that only that corner is loaded.
source $::env(PROJECT)/flow/scripts/read_views.tcl

read_db $::env(BUILD)/placed.odb
set clock_tree_built 0
read_sdc $project/constraints/$level.views.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ${level}_$::env(CORNER) -cell_name $level \
  $::env(BUILD)/views/${level}_$::env(CORNER).lib
