# ==============================================================================
# handoff_sdc.tcl : constraints of one mode as resolved on the final layout
# ==============================================================================

# The project's SDC measures port budgets from the mean clock arrival with a
# helper of the sign-off kit. The hand-off copy is written by the timer
# once those are resolved, so it reads in any tool.
source $::env(PROJECT)/flow/scripts/read_views.tcl

read_db $::env(BUILD)/final.odb
read_spef $::env(BUILD)/final.spef
set ::clock_tree_built 1

# GRADE names a speed grade's constraints, e.g. bbc_top_1024.func.sdc
set mode $::env(MODE)
set name $level
if {[info exists ::env(GRADE)]} {
  set name ${level}_$::env(GRADE)
}
read_sdc $project/constraints/$name.$mode.sdc
write_sdc -no_timestamp $::env(BUILD)/handoff/$name.$mode.sdc
