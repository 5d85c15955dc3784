# ==============================================================================
# cts.tcl : clock trees, port budgets and timing repair
# ==============================================================================

source $::env(PROJECT)/flow/scripts/read_views.tcl

read_db $::env(BUILD)/placed.odb

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDFL* ICG*}

read_sdc $project/constraints/$level.flow.sdc
source $platform/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, as on the lower layers.
# The trees are routed on M4 to M6, near M5's 19 ohm/um.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Tie cells
# ------------------------------------------------------------------------------

# Synthesis keeps the module boundaries, so a constant partial product can
# reach over 150 loads from one tie cell, with a slew far past the library's
# limit. Each load gets a tie cell of its own beside it.
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H
detailed_placement

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# Level settings: tree buffers, sink clusters and the hold margin
source $project/flow/$level/cts.tcl

# scan_clk shares the clock ports with the functional clocks, which stops the
# tree builder (CTS-0114). It is left out until the constraints are read again.
delete_clock [get_clocks scan_clk]

# A level may build its trees itself (build_clock_trees in its settings);
# the others take the builder's trees from each clock root.
if {[info procs build_clock_trees] eq ""} {
  clock_tree_synthesis \
    -root_buf                     $tree_root_buffer \
    -buf_list                     $tree_buffers \
    -sink_clustering_enable \
    -sink_clustering_size         $cluster_size \
    -sink_clustering_max_diameter $cluster_diameter \
    -repair_clock_nets
} else {
  build_clock_trees
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Root delay
# ------------------------------------------------------------------------------

# In shift one clock drives every tree, and paths from a short tree into a
# long one need hold buffers for the difference. A short tree gets buffers
# ahead of its root until its mean arrival at the slow corner reaches its
# floor.
dict for {clock floor} $tree_floors {
  while {[mean_clock_arrival $clock slow] < $floor} {
    insert_buffer -net [get_nets $clock] \
      -buffer_cell $root_delay_buffer -buffer_name ${clock}_delay
    estimate_parasitics -placement
  }
}

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# The budgets count from the mean clock arrival at the registers, which the
# constraints measure only once the tree is flagged as built.
set ::clock_tree_built 1
read_sdc $project/constraints/$level.flow.sdc

detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

repair_design
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose

detailed_placement
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
source $project/flow/scripts/stage_report.tcl

write_db $::env(BUILD)/cts.odb
