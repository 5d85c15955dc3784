# ==============================================================================
# vt_recover.tcl : SLVT cells with slack to spare moved to LVT
# ==============================================================================

# Synthesis maps up to two fifths of the cells to SLVT, against a limit of
# 28%. SLVT cells go to LVT, most slack first, in rounds that each re-time
# the design, while their worst path keeps slack_margin (ps). It stops once
# SLVT is slvt_share of the cells, which leaves room for later repair.

set slack_margin 20
set slvt_share   0.22
set round_size   2000

proc slvt_cells {} {
  set found {}
  foreach inst [get_cells *] {
    if {[string match *_ASAP7_75t_SL [get_property $inst ref_name]]} {
      lappend found $inst
    }
  }
  return $found
}

proc output_slack {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set cell_count 0
foreach inst [get_cells *] {
  set master [[sta::sta_to_db_inst $inst] getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    incr cell_count
  }
}

for {set round 1} {$round <= 20} {incr round} {
  estimate_parasitics -placement
  set slvt   [slvt_cells]
  set excess [expr {[llength $slvt] - int($slvt_share * $cell_count)}]
  if {$excess <= 0} break

  set ranked {}
  foreach inst $slvt {
    set slack [output_slack $inst]
    if {$slack > $slack_margin} {
      lappend ranked [list $slack $inst]
    }
  }
  if {![llength $ranked]} break
  set ranked [lsort -real -decreasing -index 0 $ranked]

  set swapped 0
  foreach entry [lrange $ranked 0 [expr {min($excess, $round_size) - 1}]] {
    set inst [lindex $entry 1]
    set lvt [regsub {_SL$} [get_property $inst ref_name] _L]
    replace_cell $inst [lindex [get_lib_cells */$lvt] 0]
    incr swapped
  }
  puts [format "vt recovery round %d: %d SLVT cells to LVT, worst slack %.1f ps" \
    $round $swapped [sta::worst_slack -corner slow -max]]
}

set remaining [llength [slvt_cells]]
puts [format "vt recovery: %d SLVT cells, %.1f%% of %d" $remaining \
  [expr {100.0 * $remaining / $cell_count}] $cell_count]
