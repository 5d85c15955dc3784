# ==============================================================================
# synth_count.tcl : cell counts and threshold-voltage shares after synthesis
# ==============================================================================

# Usage: tclsh synth_count.tcl synth_stat.txt
# Reads the whole-hierarchy cell list of Yosys's statistics.

set report [open [lindex $argv 0]]
set text   [read $report]
close $report

set hierarchy [string range $text [string first "=== design hierarchy ===" $text] end]
set start [string first " cells\n" $hierarchy]
set lines [split [string range $hierarchy $start end] "\n"]

set count [dict create cells 0 buffers 0 ties 0 flops 0 macros 0 LVT 0 RVT 0 SLVT 0]
set area 0.0

foreach line [lrange $lines 1 end] {
  if {[llength $line] != 3} break
  lassign $line number cell_area cell
  if {![string is integer $number]} break
  if {[regexp {\$} $cell] || $cell eq "submodules"} continue

  if {![regexp {_ASAP7_75t_(SL|L|R)$} $cell -> flavour]} {
    dict incr count macros $number
    continue
  }
  dict incr count cells $number
  set area [expr {$area + $cell_area}]
  dict incr count [dict get {L LVT R RVT SL SLVT} $flavour] $number

  if {[regexp {^(BUF|HB)} $cell]} {
    dict incr count buffers $number
  } elseif {[regexp {^TIE} $cell]} {
    dict incr count ties $number
  } elseif {[regexp {^(DFF|SDF)} $cell]} {
    dict incr count flops $number
  }
}

set cells [dict get $count cells]
set logic [expr {$cells - [dict get $count buffers] - [dict get $count ties]}]
puts [format "%-24s %8d" "cells"               $cells]
puts [format "%-24s %8d" "logic cells"         $logic]
puts [format "%-24s %8d" "flops"               [dict get $count flops]]
puts [format "%-24s %8d" "buffers"             [dict get $count buffers]]
puts [format "%-24s %8d" "macros"              [dict get $count macros]]
puts [format "%-24s %8.1f" "cell area (um2)"   $area]
foreach vt {LVT RVT SLVT} {
  puts [format "%-24s %8d %6.1f%%" "$vt cells" [dict get $count $vt] \
    [expr {100.0 * [dict get $count $vt] / max($cells, 1)}]]
}
