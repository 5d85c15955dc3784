# ==============================================================================
# pin_order.tcl : pin order table of a level, or its check
# ==============================================================================

# Run by make pin-order and pin-order-check in openroad. With CHECK set to a
# committed table, the database is compared with it and nothing is written.

set level $::env(LEVEL)
set odb   $::env(ODB)
set check [expr {[info exists ::env(CHECK)] ? $::env(CHECK) : ""}]
set run   [expr {[info exists ::env(RUN)] ? $::env(RUN) : ""}]

proc cannot_run {text} {
  puts "FAIL  pin order of $::level cannot run: $text"
  puts "PIN ORDER FAIL $::level"
  exit 1
}

foreach file [concat [list $odb] [expr {$check ne "" ? [list $check] : {}}]] {
  if {![file isfile $file] || [file size $file] == 0} {
    cannot_run "no $file"
  }
}
if {$check eq "" && (![info exists ::env(OUT)] || $::env(OUT) eq "")} {
  cannot_run "OUT names no table to write"
}

# ------------------------------------------------------------------------------
# Pins of the database
# ------------------------------------------------------------------------------

read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL"} {
  cannot_run "$odb holds no block"
}
if {[$block getName] ne $level} {
  cannot_run "$odb holds [$block getName], not $level"
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc microns {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# Signal pins as {name edge layer position}, supply pins as {name use layers shapes}
set signal_pins {}
set supply_pins {}
set faults {}
foreach bterm [$block getBTerms] {
  set name  [$bterm getName]
  set bpins [$bterm getBPins]
  set boxes {}
  foreach bpin $bpins {
    lappend boxes {*}[$bpin getBoxes]
  }
  set layers [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]

  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supply_pins [list $name [string tolower [$bterm getSigType]] [join $layers +] [llength $boxes]]
    continue
  }
  if {![llength $boxes] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    lappend faults "$name has no placed shape"
    lappend signal_pins [list $name unplaced - -]
    continue
  }
  if {[llength $bpins] > 1 || [llength $boxes] > 1} {
    lappend faults "$name has [llength $boxes] shapes, where one is expected"
  }

  # The edge is the one that the pin's shape touches
  set box [lindex $boxes 0]
  set gaps [dict create \
    south [expr {[$box yMin] - [$die yMin]}] \
    north [expr {[$die yMax] - [$box yMax]}] \
    west  [expr {[$box xMin] - [$die xMin]}] \
    east  [expr {[$die xMax] - [$box xMax]}]]
  set edge inside
  dict for {side gap} $gaps {
    if {$gap == 0} {
      set edge $side
      break
    }
  }
  if {$edge eq "inside"} {
    lappend faults "$name touches no edge of the die"
  }
  if {$edge in {south north inside}} {
    set position [microns [expr {([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]}]]
  } else {
    set position [microns [expr {([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]}]]
  }
  lappend signal_pins [list $name $edge [join $layers +] $position]
}

# Order along each edge, west to east or south to north
set rows {}
foreach edge {south north east west inside unplaced} {
  set on_edge [lsearch -all -inline -index 1 -exact $signal_pins $edge]
  set sorted  [lsort -real -index 3 [lsort -dictionary -index 0 $on_edge]]
  if {$edge eq "unplaced"} {
    set sorted [lsort -dictionary -index 0 $on_edge]
  }
  set order 0
  foreach pin $sorted {
    incr order
    lappend rows [concat $pin [expr {$edge eq "unplaced" ? "-" : $order}]]
  }
}
set supply_pins [lsort -index 0 $supply_pins]

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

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

proc wrap {text} {
  set lines {}
  set line ""
  foreach word [regexp -all -inline {\S+} $text] {
    if {$line ne "" && [string length "$line $word"] > 78} {
      lappend lines $line
      set line $word
    } else {
      set line [string trimleft "$line $word"]
    }
  }
  lappend lines $line
  join $lines \n
}

set signal_header {pin edge layer "position (um)" order}
set supply_header {pin use layer shapes}

if {$check eq ""} {
  if {[llength $faults]} {
    foreach fault $faults {
      puts "FAIL  $fault"
    }
    cannot_run "[llength $faults] pins are not on an edge as single shapes"
  }
  set counts {}
  foreach edge {south north east west} {
    set count [llength [lsearch -all -index 1 -exact $rows $edge]]
    if {$count} { lappend counts "$count on the $edge edge" }
  }
  set counts [expr {[llength $counts] > 1 ? "[join [lrange $counts 0 end-1] {, }] and [lindex $counts end]" : [lindex $counts 0]}]
  set source [expr {$run eq "" ? $odb : "$odb (run $run)"}]

  set out [open $::env(OUT) w]
  puts $out ".. Generated by scripts/pin_order.tcl from $source; do not edit."
  puts $out ""
  puts $out [wrap "The signal pins of ``$level`` are listed in this table, $counts. The\
position of a pin is the centre of its shape along the edge (x on the north and south edges,\
y on the east and west edges) from the die's lower-left corner, and the order counts from\
west to east or from south to north. The die is [microns [$die dx]] x [microns [$die dy]] um."]
  puts $out ""
  puts $out [join [table_lines $signal_header $rows] \n]
  puts $out ""
  puts $out [wrap "The supply pins of ``$level`` are listed in this table, each with its layer\
and the number of its shapes (straps)."]
  puts $out ""
  puts $out [join [table_lines $supply_header $supply_pins] \n]
  close $out
  puts "pin order $level: [llength $rows] signal pins ($counts) and\
[llength $supply_pins] supply pins written to $::env(OUT)"
  exit 0
}

# ------------------------------------------------------------------------------
# Check against the committed table
# ------------------------------------------------------------------------------

# Each table is a rule, a header, a rule, its rows and a closing rule. Every
# row of a table must parse.
set channel [open $check]
set text [read $channel]
close $channel

set committed_signal [dict create]
set committed_supply [dict create]
set unparsed {}
set state outside
set kind ""
set number 0
foreach line [split $text \n] {
  incr number
  set rule [regexp {^=+( +=+)*$} $line]
  switch -- $state {
    outside {
      if {$rule} { set state header }
    }
    header {
      set words [regexp -all -inline {\S+} $line]
      if {$words eq [list pin edge layer position (um) order]} {
        set kind signal
      } elseif {$words eq $supply_header} {
        set kind supply
      } else {
        lappend unparsed "line $number, a table header: $line"
        set kind unknown
      }
      set state header_rule
    }
    header_rule {
      if {!$rule} { lappend unparsed "line $number, no rule under the header: $line" }
      set state rows
    }
    rows {
      if {$rule} {
        set state outside
        continue
      }
      set words [regexp -all -inline {\S+} $line]
      if {$kind eq "signal" && [llength $words] == 5 && [lindex $words 1] in {north south east west}} {
        lassign $words name edge layer position order
        if {[dict exists $committed_signal $name]} { lappend unparsed "line $number, $name again" }
        dict set committed_signal $name [list $edge $layer $position $order]
      } elseif {$kind eq "supply" && [llength $words] == 4} {
        lassign $words name use layer shapes
        dict set committed_supply $name [list $use $layer $shapes]
      } else {
        lappend unparsed "line $number: $line"
      }
    }
  }
}
if {$state ne "outside"} {
  lappend unparsed "the table that starts before the end of the file is not closed"
}

set differences {}
foreach entry $unparsed {
  lappend differences "unparsed $check $entry"
}
if {![dict size $committed_signal]} {
  lappend differences "$check lists no signal pin"
}
if {![dict size $committed_supply]} {
  lappend differences "$check lists no supply pin"
}

set seen [dict create]
foreach row $rows {
  lassign $row name edge layer position order
  dict set seen $name 1
  if {![dict exists $committed_signal $name]} {
    lappend differences "$name: $edge edge, $layer, $position um, order $order in the database;\
not in the table"
    continue
  }
  lassign [dict get $committed_signal $name] table_edge table_layer table_position table_order
  set found {}
  if {$edge ne $table_edge}     { lappend found "edge $edge, table $table_edge" }
  if {$layer ne $table_layer}   { lappend found "layer $layer, table $table_layer" }
  if {$position ne $table_position} { lappend found "position $position um, table $table_position um" }
  if {$order ne $table_order}   { lappend found "order $order on the $edge edge, table $table_order" }
  if {[llength $found]} {
    lappend differences "$name: [join $found {; }]"
  }
}
dict for {name entry} $committed_signal {
  if {![dict exists $seen $name]} {
    lappend differences "$name: in the table ([lindex $entry 0] edge, order [lindex $entry 3]); not in the database"
  }
}

set seen [dict create]
foreach pin $supply_pins {
  lassign $pin name use layer shapes
  dict set seen $name 1
  if {![dict exists $committed_supply $name]} {
    lappend differences "$name: $use pin on $layer, $shapes shapes in the database; not in the table"
    continue
  }
  if {[list $use $layer $shapes] ne [dict get $committed_supply $name]} {
    lappend differences "$name: $use on $layer with $shapes shapes, table [join [dict get $committed_supply $name] { }]"
  }
}
dict for {name entry} $committed_supply {
  if {![dict exists $seen $name]} {
    lappend differences "$name: in the table; not in the database"
  }
}

puts "pin order $level: $odb against $check"
foreach difference $differences {
  puts "FAIL  $difference"
}
if {[llength $differences]} {
  puts "PIN ORDER FAIL $level: [llength $differences] differences"
  exit 1
}
puts "PIN ORDER PASS $level: [llength $rows] signal pins and [llength $supply_pins] supply pins as in $check"
exit 0
