# ==============================================================================
# route.tcl : global route, repair, checks and detailed route
# ==============================================================================

source $::env(PROJECT)/flow/scripts/read_views.tcl

read_db $::env(BUILD)/cts.odb

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDFL* ICG*}

set ::clock_tree_built 1
read_sdc $project/constraints/$level.flow.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Level settings: layers, adjustments and the bars for detailed route
source $project/flow/$level/route.tcl

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

if {![info exists global_route_options]} {
  set global_route_options {-congestion_iterations 50}
}
global_route {*}$global_route_options -verbose \
  -congestion_report_file $::env(BUILD)/logs/congestion.rpt

estimate_parasitics -global_routing
source $project/flow/scripts/stage_report.tcl

# ------------------------------------------------------------------------------
# Repair on global route parasitics
# ------------------------------------------------------------------------------

repair_design
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin $route_hold_margin -verbose

# Cells that repair moved or added are legalized and their nets routed again
global_route -start_incremental
detailed_placement
global_route -end_incremental -verbose \
  -congestion_report_file $::env(BUILD)/logs/congestion_repaired.rpt

check_placement -verbose
global_connect

estimate_parasitics -global_routing
source $project/flow/scripts/stage_report.tcl
write_db $::env(BUILD)/global_route.odb

# ------------------------------------------------------------------------------
# Gate to detailed route
# ------------------------------------------------------------------------------

# Detailed route takes most of the stage, so it starts only from a global
# route with no overflow, which global_route itself refuses (GRT-0116), and
# with slack within the bars.
set setup_slack [sta::worst_slack -corner slow -max]
set hold_slack  [tcl::mathfunc::min \
  [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min]]
if {$setup_slack < $setup_bar || $hold_slack < $hold_bar} {
  error [format "global route slack: setup %.1f ps, hold %.1f ps, bars %.1f and %.1f ps" \
    $setup_slack $hold_slack $setup_bar $hold_bar]
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

detailed_route -output_drc $::env(BUILD)/logs/route_drc.rpt -verbose 1
puts "route: [drt::detailed_route_num_drvs] violations after detailed route"

check_antennas
write_db $::env(BUILD)/route.odb
