# ==============================================================================
# report.tcl : cells, utilization and timing of a placed level in one mode
# ==============================================================================

# MODE selects the sign-off constraints (func or shift).
source $::env(PROJECT)/flow/scripts/read_views.tcl

read_db $::env(BUILD)/placed.odb
read_sdc $project/constraints/$level.$::env(MODE).sdc
source $platform/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

set count [dict create cells 0 flops 0 LVT 0 RVT 0 SLVT 0]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  dict incr count cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour
  dict incr count [dict get {L LVT R RVT SL SLVT} $flavour]
  if {[regexp {^SDF} [$master getName]]} {
    dict incr count flops
  }
}

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}

set cells [dict get $count cells]
puts [format "%-24s %8d" "cells (taps aside)" $cells]
puts [format "%-24s %8d" "scan flops" [dict get $count flops]]
foreach vt {LVT RVT SLVT} {
  puts [format "%-24s %8d %6.1f%%" "$vt cells" [dict get $count $vt] \
    [expr {100.0 * [dict get $count $vt] / max($cells, 1)}]]
}
puts [format "%-24s %8.1f um2, %.1f%% of %.1f um2 of rows" "cell area" \
  $cell_area [expr {100 * $cell_area / $row_area}] $row_area]

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

foreach corner $corners {
  puts [format "%-5s %-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" \
    $::env(MODE) $corner \
    [sta::worst_slack -corner $corner -max] \
    [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
}

report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -format end
report_checks -path_delay max -scenes slow -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
  -format end
