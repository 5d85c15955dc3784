# ==============================================================================
# views.tcl : timing view of a partition at one corner
# ==============================================================================

# Run once per corner, with CORNER set, so that only that corner is loaded:
# with several corners in a session every view gets the slow clock-to-output.
source $::env(PROJECT)/flow/scripts/read_views.tcl

# STAGE is final for the views that the top is built and signed off with,
# and placed for the early views that let the top's size and constraints be
# checked before the partition is routed.
set stage  $::env(STAGE)
set folder $::env(BUILD)/[dict get {final views placed views_placed} $stage]

read_db $::env(BUILD)/$stage.odb
source /opt/signoff/sdc.tcl
if {$stage eq "final"} {
  set ::clock_tree_built 1
  read_sdc $project/constraints/$level.views.sdc
  read_spef $::env(BUILD)/final.spef
} else {
  set ::clock_tree_built 0
  read_sdc $project/constraints/$level.views.sdc
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

set corner $::env(CORNER)
write_timing_model -library_name ${level}_$corner -cell_name $level \
  $folder/${level}_$corner.lib

# ------------------------------------------------------------------------------
# Insertion delay
# ------------------------------------------------------------------------------

# The level above balances its own leaves to the clock pin's arrival plus
# this mean register latency.
set out [open $folder/${level}_$corner.latency w]
puts $out "# mean register clock latency from the clock pin (ps), corner $corner"
foreach clock [get_clocks *] {
  set name [get_name $clock]
  puts $out [format "%-9s %7.1f" $name [mean_clock_arrival $name]]
}
close $out
