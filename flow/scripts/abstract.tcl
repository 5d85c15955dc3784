# ==============================================================================
# abstract.tcl : abstract LEF of a placed partition
# ==============================================================================

source $::env(PROJECT)/flow/scripts/read_views.tcl

read_db $::env(BUILD)/placed.odb

# Every layer the partition uses is blocked whole, so the top routes over it
# only above M6.
write_abstract_lef -bloat_occupied_layers $::env(BUILD)/views/$level.lef
