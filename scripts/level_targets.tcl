# ==============================================================================
# level_targets.tcl : cell, hold-buffer, clock and offset targets of a level
# ==============================================================================

# Run by scripts/level_targets.sh in openroad, all corners in one session.
source $::env(PROJECT)/flow/scripts/read_views.tcl

set out      $::env(OUT)
set failures 0
set checks   0
file mkdir $out
set report [open $out/targets.rpt w]

proc say {text} {
  puts $text
  puts $::report $text
}

proc judge {ok text} {
  incr ::checks
  if {$ok} {
    say "pass  $text"
  } else {
    say "FAIL  $text"
    incr ::failures
  }
}

proc heading {text} {
  say ""
  say [string repeat - 78]
  say $text
  say [string repeat - 78]
}

# ------------------------------------------------------------------------------
# Database, parasitics and constraints
# ------------------------------------------------------------------------------

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Without extracted parasitics (a level still before routing) the wires are
# estimated from placement, and every figure below is marked as such.
set parasitics $::env(SPEF)
if {$parasitics ne ""} {
  foreach corner $corners {
    set code [dict get $kit_corner $corner]
    read_spef -corner $corner [string map [list \{corner\} $corner \{kit_corner\} $code] $parasitics]
  }
  set wires "extracted"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set wires "estimated from placement"
}

set ::clock_tree_built 1
read_sdc $::env(SDC)

say "level      $level"
say "database   $::env(ODB)"
say "wires      $wires"
say "corners    $corners"
say "mode       func"
say "sdc        $::env(SDC)"

# ------------------------------------------------------------------------------
# SLVT share
# ------------------------------------------------------------------------------

heading "SLVT share of cells, taps and fillers aside"

proc is_cell {master} {
  expr {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}}
}

proc master_area {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

set count [dict create LVT 0 RVT 0 SLVT 0]
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_cell $master]} continue
  incr cells
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    error "cell [$inst getName] of [$master getName] has no threshold flavour in its name"
  }
  dict incr count [dict get {L LVT R RVT SL SLVT} $flavour]
}

foreach flavour {LVT RVT SLVT} {
  say [format "%-6s %8d cells %6.1f%%" $flavour [dict get $count $flavour] \
    [expr {100.0 * [dict get $count $flavour] / max($cells, 1)}]]
}
say [format "%-6s %8d cells, %.1f um2" all $cells $cell_area]

set slvt_share [expr {100.0 * [dict get $count SLVT] / max($cells, 1)}]
judge [expr {$cells > 0 && $slvt_share <= 28.0}] \
  [format "SLVT share %.1f%% of %d cells, limit 28%%" $slvt_share $cells]

# ------------------------------------------------------------------------------
# Hold buffers by source
# ------------------------------------------------------------------------------

heading "Hold-buffer area by source"

# The pins that nets reach through combinational cells: register, macro and
# port pins, each as {kind name master}
proc cone_ends {nets} {
  set found {}
  set seen [dict create]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set sink   [$iterm getInst]
        set master [$sink getMaster]
        if {[$master isBlock] || [$master isSequential]} {
          lappend found [list pin [$sink getName]/[[$iterm getMTerm] getName] $master]
          continue
        }
        if {[dict exists $seen $sink]} continue
        dict set seen $sink 1
        lappend next {*}[output_nets $sink]
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend found [list port [$bterm getName] NULL]
        }
      }
    }
    set nets $next
  }
  return $found
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc cone_names {nets} {
  set names [dict create]
  foreach end [cone_ends $nets] {
    dict set names [lindex $end 1] 1
  }
  return $names
}

# Register instances by clock, from the same arrival measure as the
# constraints
set register_clock [dict create]
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
dict for {clock pins} $latencies {
  dict for {pin arrivals} $pins {
    dict set register_clock [[sta::sta_to_db_inst [$pin instance]] getName] $clock
  }
}

# Pins reached from the ADC ports and from the ADC tree's registers in the
# partition, and from the partitions' outputs at the top
if {$level eq "bbc_channel"} {
  set adc_nets {}
  foreach bterm [$block getBTerms] {
    if {[string match adc_data* [$bterm getName]]} { lappend adc_nets [$bterm getNet] }
  }
  set from_adc_ports [cone_names $adc_nets]
  set adc_register_nets {}
  dict for {name clock} $register_clock {
    if {$clock eq "adc_clk"} { lappend adc_register_nets {*}[output_nets [$block findInst $name]] }
  }
  set from_adc_registers [cone_names $adc_register_nets]
} else {
  set partition_nets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "bbc_channel"} { lappend partition_nets {*}[output_nets $inst] }
  }
  set from_partitions [cone_names $partition_nets]
}

# Sources as the plan budgets them. The scan source covers scan data, scan
# enable and the chains' ports.
if {$level eq "bbc_channel"} {
  set sources {scan "ADC inputs" "crossings in shift" "core paths"}
} else {
  set sources {scan "core and cfg paths" "partition boundary" "SRAM inputs"}
}

proc source_of {kind name master} {
  global level
  if {$kind eq "port"} {
    if {[string match scan_out* $name]} { return scan }
    return [expr {$level eq "bbc_channel" ? "core paths" : "core and cfg paths"}]
  }
  set pin  [file tail $name]
  set inst [string range $name 0 end-[expr {[string length $pin] + 1}]]
  if {$pin in {SI SE}} { return scan }
  if {[$master isBlock]} {
    if {[$master getName] eq "fakeregfile_64x64"} { return "SRAM inputs" }
    if {[regexp {^(scan_|test_mode)} $pin]} { return scan }
    return "partition boundary"
  }
  if {$level eq "bbc_channel"} {
    if {[dict exists $::from_adc_ports $name]} { return "ADC inputs" }
    if {[dict exists $::from_adc_registers $name] && [dict exists $::register_clock $inst] &&
        [dict get $::register_clock $inst] eq "core_clk"} {
      return "crossings in shift"
    }
    return "core paths"
  }
  if {[dict exists $::from_partitions $name]} { return "partition boundary" }
  return "core and cfg paths"
}

set by_source [dict create]
foreach name [concat $sources unconnected] {
  dict set by_source $name [dict create buffers 0 area 0.0]
}
set served_class [dict create]
set hold_count 0
set hold_area 0.0
foreach inst [$block getInsts] {
  if {![regexp {(^|/)hold[0-9]+$} [$inst getName]]} continue
  incr hold_count
  set area [master_area [$inst getMaster]]
  set hold_area [expr {$hold_area + $area}]

  # A buffer serving several sources has its area split by endpoint count
  set classes {}
  foreach endpoint [cone_ends [output_nets $inst]] {
    lassign $endpoint kind name master
    if {![dict exists $served_class $name]} {
      dict set served_class $name [source_of $kind $name $master]
    }
    lappend classes [dict get $served_class $name]
  }
  if {![llength $classes]} {
    set classes unconnected
  }
  foreach class [lsort -unique $classes] {
    set share [expr {double([llength [lsearch -all -exact $classes $class]]) / [llength $classes]}]
    dict set by_source $class area [expr {[dict get $by_source $class area] + $share * $area}]
    if {$share >= 0.5} {
      dict set by_source $class buffers [expr {[dict get $by_source $class buffers] + 1}]
    }
  }
}

say [format "%-22s %8s %10s %8s" source buffers "area um2" "% cells"]
dict for {class entry} $by_source {
  if {$class eq "unconnected" && [dict get $entry buffers] == 0} continue
  say [format "%-22s %8d %10.2f %7.2f%%" $class [dict get $entry buffers] [dict get $entry area] \
    [expr {100.0 * [dict get $entry area] / $cell_area}]]
}
say [format "%-22s %8d %10.2f %7.2f%%" all $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}]]
say "Each buffer is traced forward through combinational cells to the pins it serves, and its"
say "area is split among their sources. Buffers counted under a source serve it with half or"
say "more of their endpoints. Scan covers scan data, scan enable and the chains' ports."
if {$level eq "bbc_channel"} {
  say "ADC inputs are pins that the adc_data ports reach, crossings are core-tree registers that"
  say "ADC-tree registers reach, and core paths are the rest."
} else {
  say "SRAM inputs are SRAM pins, the partition boundary is the partitions' input pins and the"
  say "pins that their outputs reach, and core and cfg paths are the rest."
}

set hold_share [expr {100.0 * $hold_area / $cell_area}]
judge [expr {$hold_share <= 8.0}] \
  [format "hold-buffer area %.2f%% of cell area (%d buffers, %.1f um2), limit 8%%" \
    $hold_share $hold_count $hold_area]

# ------------------------------------------------------------------------------
# Starting utilization
# ------------------------------------------------------------------------------

heading "Starting utilization after the scan swap"

set placed_db [odb::dbDatabase_create]
odb::read_db $placed_db $::env(PLACED)
set placed [[$placed_db getChip] getBlock]
set core [$placed getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set placed_area 0.0
set macro_area 0.0
foreach inst [$placed getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } elseif {[is_cell $master]} {
    set placed_area [expr {$placed_area + [master_area $master]}]
  }
}
set utilization [expr {100.0 * $placed_area / $core_area}]
say "database   $::env(PLACED)"
say [format "cells %.1f um2, macros %.1f um2, core %.1f um2" $placed_area $macro_area $core_area]

# The outline is drawn on the row and track grid from the synthesized area,
# and placement's repair and threshold recovery move the cell area by about
# one percent, so the plan's 58% is held to within one point.
if {$level eq "bbc_channel"} {
  judge [expr {abs($utilization - 58.0) <= 1.0}] \
    [format "starting utilization %.2f%%, plan 58%% +-1 point" $utilization]
} else {
  set free_area [expr {$core_area - $macro_area}]
  say [format "note  starting utilization %.2f%% of the core, %.2f%% of the core less macros;\
the plan's 58%% is the partitions'" $utilization [expr {100.0 * $placed_area / $free_area}]]
}
odb::dbDatabase_destroy $placed_db

# ------------------------------------------------------------------------------
# Clock insertion and skew
# ------------------------------------------------------------------------------

heading "core_clk insertion delay and skew"

# Registers deliberately clocked apart are listed in OFFSET_PINS (clock pin
# patterns) and left out of the skew.
set offset_patterns {}
if {[info exists ::env(OFFSET_PINS)]} {
  set offset_patterns [regexp -all -inline {\S+} $::env(OFFSET_PINS)]
}
proc is_offset {name} {
  foreach pattern $::offset_patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

if {![dict exists $latencies core_clk]} {
  error "core_clk reaches no register with a propagated clock"
}
set by_corner [dict create]
set extremes [dict create]
set offset_registers {}
dict for {pin arrivals} [dict get $latencies core_clk] {
  set name [get_full_name $pin]
  if {[is_offset $name]} {
    lappend offset_registers $pin
    continue
  }
  dict for {corner seconds} $arrivals {
    set time [expr {1e12 * $seconds}]
    dict lappend by_corner $corner $time
    if {![dict exists $extremes $corner]} {
      dict set extremes $corner [list $time $name $time $name]
    }
    lassign [dict get $extremes $corner] low low_name high high_name
    if {$time < $low}  { dict set extremes $corner [list $time $name $high $high_name] }
    if {$time > $high} { dict set extremes $corner [list $low $low_name $time $name] }
  }
}

if {$level eq "bbc_channel"} {
  set insertion_limit 350.0
  set skew_limit      80.0
  set plan            {250.0 60.0}
} else {
  set insertion_limit 600.0
  set skew_limit      100.0
  set plan            {}
}

set register_mean [dict create]
set clock_figures [dict create]
say [format "%-8s %8s %8s %8s %8s %8s" corner registers min mean max skew]
foreach corner $corners {
  set times [dict get $by_corner $corner]
  set low  [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set register_mean $corner $mean
  say [format "%-8s %8d %8.1f %8.1f %8.1f %8.1f" $corner [llength $times] $low $mean $high [expr {$high - $low}]]
  dict set clock_figures $corner [list $high [expr {$high - $low}]]
}
if {[llength $offset_registers]} {
  say "[llength $offset_registers] offset registers left out of the skew"
}
foreach corner $corners {
  lassign [dict get $extremes $corner] low low_name high high_name
  say [format "%-8s earliest %s, latest %s" $corner $low_name $high_name]
}
say "Each register's arrival is the mean of its early and late clock latency from the core_clk port."

foreach corner $corners {
  lassign [dict get $clock_figures $corner] insertion skew
  judge [expr {$insertion <= $insertion_limit}] \
    [format "core_clk insertion %s %.1f ps, limit %.0f ps" $corner $insertion $insertion_limit]
  judge [expr {$skew <= $skew_limit}] \
    [format "core_clk skew %s %.1f ps, limit %.0f ps" $corner $skew $skew_limit]
  if {[llength $plan] && ($insertion > [lindex $plan 0] || $skew > [lindex $plan 1])} {
    say [format "note  %s over the plan of %.0f ps insertion and %.0f ps skew" $corner {*}$plan]
  }
}
if {$level eq "bbc_top"} {
  say "The partitions' registers are counted in the flat timing, which holds the hierarchy to 100 ps."
}

# ------------------------------------------------------------------------------
# Scheduled offsets
# ------------------------------------------------------------------------------

heading "Scheduled clock offsets"

# Clock pins of a macro: those with a check or a clock-to-output arc
proc clock_role {pin} {
  set launches 0
  set captures 0
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    switch -- [$edge role] {
      "Reg Clk to Q" { set launches 1 }
      setup          { set captures 1 }
    }
  }
  $edges finish
  return [list $launches $captures]
}

set offset_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[clock_role $pin] ne {0 0}} {
      lappend offset_pins $pin
    }
  }
}
lappend offset_pins {*}$offset_registers

# The startpoint is the last clock pin of a launch, or the input port
proc startpoint {pins} {
  set start [lindex $pins end]
  foreach pin [lreverse $pins] {
    if {![sta::is_clock $pin]} break
    set start $pin
  }
  return [get_full_name $start]
}

proc worst {ends} {
  set slack ""
  set path  ""
  foreach end $ends {
    set value [expr {1e12 * [$end slack]}]
    if {$slack eq "" || $value < $slack} {
      set slack $value
      set pins [[$end path] pins]
      set path "[startpoint $pins] to [get_full_name [lindex $pins 0]]"
    }
  }
  return [list $slack $path]
}

# Data pins checked against a clock pin
proc checked_pins {pin} {
  set found {}
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "setup"} {
      lappend found [get_full_name [$edge to_pin]]
    }
  }
  $edges finish
  return [lsort -unique $found]
}

set results [dict create]
foreach pin $offset_pins {
  set name [get_full_name $pin]
  set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] core_clk]
  lassign [clock_role $pin] launches captures
  set data [checked_pins $pin]

  # An early pin (negative offset) launches early, which gains setup and
  # loses hold on the paths from it, and captures early, which loses setup
  # and gains hold on the paths into it.
  set groups {}
  if {$launches} {
    lappend groups from 1 [list -from $pin]
  }
  if {$captures && [llength $data]} {
    lappend groups into -1 [list -to [get_pins $data]]
  }

  set offsets {}
  foreach corner $corners {
    lappend offsets [expr {1e12 * [dict get $arrival $corner] - [dict get $register_mean $corner]}]
  }
  judge [expr {[tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]] <= 120.0}] \
    "offset of $name [join [lmap offset $offsets {format %.1f $offset}] " / "] ps\
([join $corners " / "]), limit 120 ps"

  foreach corner $corners offset $offsets {
    dict set results $name $corner offset $offset
    foreach {group sign selection} $groups {
      lassign [worst [find_timing_paths {*}$selection -path_delay max -scenes $corner -group_path_count 1]] \
        setup path
      lassign [worst [find_timing_paths {*}$selection -path_delay min -scenes $corner -group_path_count 1]] \
        hold
      if {$setup eq "" || $hold eq ""} {
        judge 0 "offset of $name: no timed path $group it at $corner"
        continue
      }
      set gain [expr {-$sign * $offset}]
      dict set results $name $corner $group [list $setup [expr {$setup - $gain}] $hold [expr {$hold + $gain}] $path]
    }
  }
}

if {![llength $offset_pins]} {
  say "no scheduled offsets at this level"
} else {
  set table [open $out/offsets.txt w]
  set line [format "%-44s %-7s %7s %-4s %8s %8s %8s %8s  %s" "clock pin" corner offset path \
    setup without hold without "worst setup path"]
  say $line
  puts $table $line
  dict for {name by_corner} $results {
    dict for {corner entry} $by_corner {
      foreach group {from into} {
        if {![dict exists $entry $group]} continue
        set line [format "%-44s %-7s %7.1f %-4s %8.1f %8.1f %8.1f %8.1f  %s" $name $corner \
          [dict get $entry offset] $group {*}[dict get $entry $group]]
        say $line
        puts $table $line
      }
    }
  }
  close $table
  say "The offset is the pin's arrival less the mean register arrival of core_clk at the level,"
  say "each the mean of early and late latency, negative when early. A slack without the offset"
  say "is the timed slack with the pin moved back to that mean: the offset is added or taken away"
  say "according to whether the pin launches (from) or captures (into) the paths. This is first"
  say "order, since the pin's clock slew and the common-path credit are taken as unchanged."
}

# ------------------------------------------------------------------------------
# Offset table for the documents
# ------------------------------------------------------------------------------

# Setup is shown at the slow corner and hold at the fast one. The path is
# named by its far end: the endpoint of a launch, the register of a capture.
set slow [lindex $corners 0]
set fast [lindex $corners end]
set entries {}
dict for {name by_corner} $results {
  set offsets [lmap corner $corners {format %.0f [dict get $by_corner $corner offset]}]
  foreach group {from into} {
    if {![dict exists $by_corner $slow $group] || ![dict exists $by_corner $fast $group]} continue
    lassign [dict get $by_corner $slow $group] setup setup_without - - path
    lassign [dict get $by_corner $fast $group] - - hold hold_without
    regexp {^(\S+) to (\S+)$} $path -> start end
    regsub {/[^/]+$} $start {} register
    set far [expr {$group eq "from" ? "to ``$end``" : "from ``$register``"}]
    lappend entries [list ``$name`` $far [join $offsets " / "] \
      [format "%.0f (%.0f)" $setup $setup_without] [format "%+.0f" [expr {$setup - $setup_without}]] \
      [format "%.0f (%.0f)" $hold $hold_without] [format "%+.0f" [expr {$hold_without - $hold}]]]
  }
}

set rst [open $out/offsets.rst w]
if {![llength $entries]} {
  puts $rst "No clock pin of $level is scheduled away from its tree's balanced mean."
} else {
  set header [list "clock pin" "worst path" "offset, [join $corners " / "] (ps)" \
    "setup slack, $slow (ps)" "setup bought" "hold slack, $fast (ps)" "hold cost"]
  set widths {}
  foreach column {0 1 2 3 4 5 6} {
    set width [string length [lindex $header $column]]
    foreach entry $entries {
      set width [expr {max($width, [string length [lindex $entry $column]])}]
    }
    lappend widths $width
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  puts $rst "The scheduled clock offsets of $level are listed in the following table, each with the"
  puts $rst "worst path that the pin launches (to its endpoint) or captures (from its register). An"
  puts $rst "offset is the pin's clock arrival less the mean register arrival of core_clk, negative"
  puts $rst "when early. The slack in parentheses is that of the same paths with the pin at the mean,"
  puts $rst "found by taking the offset back out of the timed slack, so the setup bought and the hold"
  puts $rst "cost are the offset itself with the sign that the path's direction gives. The figures"
  puts $rst "come from [file tail $::env(ODB)] with [expr {$parasitics ne "" ? "extracted parasitics" : "wires estimated from placement"}]."
  puts $rst "The SRAM has a typical view only, derated by 10% in the constraints, so the slacks of its"
  puts $rst "paths are estimates."
  puts $rst ""
  puts $rst $rule
  puts $rst [string trimright [join [lmap value $header width $widths {format "%-*s" $width $value}] "  "]]
  puts $rst $rule
  foreach entry $entries {
    puts $rst [string trimright [join [lmap value $entry width $widths {format "%-*s" $width $value}] "  "]]
  }
  puts $rst $rule
}
close $rst
say ""
say "offset table for the documents: $out/offsets.rst"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

say ""
say "level_targets $level: [expr {$checks - $failures}] passed, $failures failed"
close $report
exit [expr {$failures > 0}]
