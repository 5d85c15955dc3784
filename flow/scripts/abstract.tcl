# ==============================================================================
# abstract.tcl : abstract LEF of a partition
# ==============================================================================

source $::env(PROJECT)/flow/scripts/read_views.tcl

set stage  $::env(STAGE)
set folder $::env(BUILD)/[dict get {final views placed views_placed} $stage]

read_db $::env(BUILD)/$stage.odb

# Every layer the partition uses is blocked whole, so the top routes over it
# only above M6.
write_abstract_lef -bloat_occupied_layers $folder/$level.lef
