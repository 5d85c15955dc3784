# ==============================================================================
# rst_table.tcl : lines of a reStructuredText simple table
# ==============================================================================

# Sourced by the scripts that write the hand-off tables. Each column is as
# wide as its widest entry; entries are lists in the header's order.
proc table_lines {header entries} {
  set widths {}
  for {set column 0} {$column < [llength $header]} {incr column} {
    set width [string length [lindex $header $column]]
    foreach entry $entries {
      set width [expr {max($width, [string length [lindex $entry $column]])}]
    }
    lappend widths $width
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule [string trimright [join [lmap value $header width $widths {format "%-*s" $width $value}] "  "]] $rule]
  foreach entry $entries {
    lappend lines [string trimright [join [lmap value $entry width $widths {format "%-*s" $width $value}] "  "]]
  }
  lappend lines $rule
  return $lines
}
