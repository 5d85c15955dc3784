# ==============================================================================
# stage_report.tcl : cells, clock trees and slack after a stage
# ==============================================================================

# Sourced once a stage has its parasitics. Hold buffers are the cells whose
# names the hold repair gives them.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

set count [dict create cells 0 LVT 0 RVT 0 SLVT 0 hold 0]
set cell_area 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  dict incr count cells
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour
  dict incr count [dict get {L LVT R RVT SL SLVT} $flavour]
  if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
    dict incr count hold
    set hold_area [expr {$hold_area + $area}]
  }
}

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}

set cells [dict get $count cells]
puts [format "%-24s %8d" "cells (taps aside)" $cells]
foreach vt {LVT RVT SLVT} {
  puts [format "%-24s %8d %6.1f%%" "$vt cells" [dict get $count $vt] \
    [expr {100.0 * [dict get $count $vt] / max($cells, 1)}]]
}
puts [format "%-24s %8.1f um2, %.1f%% of %.1f um2 of rows" "cell area" \
  $cell_area [expr {100 * $cell_area / $row_area}] $row_area]
puts [format "%-24s %8d %6.1f um2, %.1f%% of cell area" "hold buffers" \
  [dict get $count hold] $hold_area [expr {100 * $hold_area / $cell_area}]]

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# Each register's arrival is the mean of its early and late latency, as the
# constraints measure it for the port budgets.
dict for {clock pins} [::clock_arrival::latencies] {
  set by_corner [dict create]
  dict for {pin arrivals} $pins {
    dict for {corner time} $arrivals {
      dict lappend by_corner $corner [expr {1e12 * $time}]
    }
  }
  dict for {corner times} $by_corner {
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts [format "%-9s %-5s latency min %6.1f  mean %6.1f  max %6.1f ps  skew %5.1f ps  (%d pins)" \
      $clock $corner $low [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $high \
      [expr {$high - $low}] [llength $times]]
  }
}

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------

foreach corner $corners {
  puts [format "%-5s setup WNS %8.1f TNS %10.1f ps   hold WNS %8.1f TNS %10.1f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}

report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {fanout cap slew} -digits 1
