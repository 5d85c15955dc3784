# ==============================================================================
# offsets_table.tcl : scheduled clock offsets of the top, measured
# ==============================================================================

# Run by scripts/offsets_table.sh in openroad, the slow and fast corners in
# one session. Each SRAM clock pin is timed as built, then again with its
# arrival moved to the mean register arrival, so that the setup bought and
# the hold cost are timed and not derived from the offset.
source $::env(PROJECT)/flow/scripts/read_views.tcl

set out   $::env(OUT)
set run   [expr {[info exists ::env(RUN)] ? $::env(RUN) : ""}]
set slow  [lindex $corners 0]
set fast  [lindex $corners end]
set report [open $out/offsets.rpt w]

proc say {text} {
  puts $text
  puts $::report $text
}

proc refuse {text} {
  say "FAIL  $text"
  say "offsets_table $::level: cannot write the table"
  close $::report
  exit 1
}

# ------------------------------------------------------------------------------
# Database, parasitics and constraints
# ------------------------------------------------------------------------------

read_db $::env(ODB)
set block [ord::get_db_block]
foreach corner $corners {
  set code [dict get $kit_corner $corner]
  read_spef -corner $corner [string map [list \{corner\} $corner \{kit_corner\} $code] $::env(SPEF)]
}
set ::clock_tree_built 1
read_sdc $::env(SDC)

say "level      $level"
say "database   $::env(ODB)"
say "parasitics $::env(SPEF)"
say "corners    $corners"
say "mode       func"
say "sdc        $::env(SDC)"

# ------------------------------------------------------------------------------
# Mean register arrival
# ------------------------------------------------------------------------------

# The registers of the level alone: macros (the SRAMs and the partitions) are
# left out, as in the level targets.
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
if {![dict exists $latencies core_clk]} {
  refuse "core_clk reaches no register with a propagated clock"
}
set register_mean [dict create]
dict for {pin arrivals} [dict get $latencies core_clk] {
  dict for {corner seconds} $arrivals {
    dict lappend register_mean $corner $seconds
  }
}
dict for {corner values} $register_mean {
  dict set register_mean $corner [expr {1e12 * [tcl::mathop::+ {*}$values] / [llength $values]}]
}
foreach corner $corners {
  say [format "mean core_clk register arrival %-7s %7.1f ps over %d registers" $corner \
    [dict get $register_mean $corner] [dict size [dict get $latencies core_clk]]]
}

# ------------------------------------------------------------------------------
# Offset pins
# ------------------------------------------------------------------------------

# A macro clock pin launches (clock-to-output arc) or captures (setup check)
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
if {![llength $offset_pins]} {
  refuse "no SRAM clock pin found in $::env(ODB)"
}

# The paths of each pin: those it launches (from) and those it captures (into)
set groups [dict create]
set sram_data {}
foreach pin $offset_pins {
  lassign [clock_role $pin] launches captures
  set data [checked_pins $pin]
  lappend sram_data {*}$data
  if {$launches} {
    dict set groups [get_full_name $pin] from [list -from $pin]
  }
  if {$captures && [llength $data]} {
    dict set groups [get_full_name $pin] into [list -to [get_pins $data]]
  }
}

# Moving every pin at once is exact only while no path joins two of them
if {[llength [find_timing_paths -from $offset_pins -to [get_pins $sram_data]]]} {
  refuse "a path runs from one SRAM clock pin to another SRAM's inputs, so the pins cannot be moved together"
}

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

# Arrival of a rising clock at a pin, {corner {early late}} in ps
proc arrival {pin} {
  set found [dict create]
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    dict for {key seconds} [::clock_arrival::edges $vertex rise $side] {
      lassign $key clock corner edge
      if {$clock ne "core_clk" || $edge ne "rise"} continue
      dict set found $corner $side [expr {1e12 * $seconds}]
    }
  }
  return $found
}

proc startpoint {pins} {
  set start [lindex $pins end]
  foreach pin [lreverse $pins] {
    if {![sta::is_clock $pin]} break
    set start $pin
  }
  return [get_full_name $start]
}

proc worst {selection delay corner} {
  set slack ""
  set path  ""
  foreach end [find_timing_paths {*}$selection -path_delay $delay -scenes $corner -group_path_count 1] {
    set value [expr {1e12 * [$end slack]}]
    if {$slack eq "" || $value < $slack} {
      set slack $value
      set pins [[$end path] pins]
      set path [list [startpoint $pins] [get_full_name [lindex $pins 0]]]
    }
  }
  return [list $slack $path]
}

# Slacks of every group at both corners, {pin {group {corner {setup hold path}}}}
proc time_groups {} {
  set found [dict create]
  dict for {name by_group} $::groups {
    dict for {group selection} $by_group {
      foreach corner $::corners {
        lassign [worst $selection max $corner] setup path
        lassign [worst $selection min $corner] hold
        if {$setup eq "" || $hold eq ""} {
          refuse "no timed path $group $name at $corner"
        }
        dict set found $name $group $corner [list $setup $hold $path]
      }
    }
  }
  return $found
}

sta::worst_slack_cmd max
set built_arrival [dict create]
foreach pin $offset_pins {
  dict set built_arrival [get_full_name $pin] [arrival $pin]
}
set built [time_groups]

# ------------------------------------------------------------------------------
# Pins moved to the mean register arrival
# ------------------------------------------------------------------------------

# The wire from the branch's last buffer to the pin gets an assigned delay
# that shifts the pin's early and late arrival by the offset, so the pin
# keeps its propagated clock, its slew and the common-path credit of its
# branch. The derates apply to an assigned delay too, so each corner's
# factor is found from a first assignment, then the delay is set.
proc driver_of {pin} {
  set net [get_nets -of_objects $pin]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    refuse "the clock net of [get_full_name $pin] has [llength $drivers] drivers"
  }
  return $drivers
}

proc assign {pin corner side delay} {
  sta::set_assigned_delay -net -corner $corner -$side -rise \
    -from [driver_of $pin] -to $pin $delay
}

foreach pin $offset_pins {
  foreach corner $corners {
    foreach side {min max} {
      assign $pin $corner $side 10.0
    }
  }
}
sta::worst_slack_cmd max
set factor [dict create]
foreach pin $offset_pins {
  set at_pin    [arrival $pin]
  set at_driver [arrival [driver_of $pin]]
  foreach corner $corners {
    foreach side {min max} {
      dict set factor [get_full_name $pin] $corner $side \
        [expr {([dict get $at_pin $corner $side] - [dict get $at_driver $corner $side]) / 10.0}]
    }
  }
}

set offsets [dict create]
foreach pin $offset_pins {
  set name [get_full_name $pin]
  set at_driver [arrival [driver_of $pin]]
  foreach corner $corners {
    set early [dict get $built_arrival $name $corner min]
    set late  [dict get $built_arrival $name $corner max]
    set shift [expr {[dict get $register_mean $corner] - ($early + $late) / 2.0}]
    dict set offsets $name $corner [expr {-$shift}]
    foreach side {min max} time [list $early $late] {
      set gain [dict get $factor $name $corner $side]
      assign $pin $corner $side [expr {($time + $shift - [dict get $at_driver $corner $side]) / $gain}]
    }
  }
}

sta::worst_slack_cmd max
foreach pin $offset_pins {
  set name [get_full_name $pin]
  set moved_arrival [arrival $pin]
  foreach corner $corners {
    set mean [expr {([dict get $moved_arrival $corner min] + [dict get $moved_arrival $corner max]) / 2.0}]
    set miss [expr {$mean - [dict get $register_mean $corner]}]
    if {abs($miss) > 0.5} {
      refuse [format "%s moved to %.1f ps at %s, %.1f ps from the mean register arrival" $name $mean $corner $miss]
    }
  }
}
set moved [time_groups]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

say ""
say [format "%-44s %-4s %-7s %7s %9s %9s %9s %9s  %s" "clock pin" path corner offset \
  "setup" "moved" "hold" "moved" "worst setup path as built"]
dict for {name by_group} $built {
  dict for {group by_corner} $by_group {
    foreach corner $corners {
      lassign [dict get $by_corner $corner] setup hold path
      lassign [dict get $moved $name $group $corner] setup_moved hold_moved
      say [format "%-44s %-4s %-7s %7.1f %9.1f %9.1f %9.1f %9.1f  %s to %s" $name $group $corner \
        [dict get $offsets $name $corner] $setup $setup_moved $hold $hold_moved {*}$path]
    }
  }
}
say "An offset is the pin's clock arrival less the mean core_clk register arrival, each the"
say "mean of early and late arrival, negative when early. 'moved' is the slack of the same"
say "paths with the pin's arrival moved to that mean, timed again."

# Table for the documents: setup at the slow corner, hold at the fast one.
# A path is named by its far end: the endpoint of a launch, the register of
# a capture.
# Whole picoseconds, with no negative zero
proc whole {value {sign ""}} {
  set text [format "%${sign}.0f" $value]
  if {[regexp {^[-+]0$} $text]} {
    return 0
  }
  return $text
}

set rows {}
dict for {name by_group} $built {
  dict for {group by_corner} $by_group {
    lassign [dict get $by_corner $slow] setup - path
    lassign [dict get $by_corner $fast] - hold
    lassign [dict get $moved $name $group $slow] setup_moved
    lassign [dict get $moved $name $group $fast] - hold_moved
    lassign $path start end
    regsub {/[^/]+$} $start {} register
    set far [expr {$group eq "from" ? "read data to ``$end``" : "inputs from ``$register``"}]
    lappend rows [list ``$name`` $far \
      "[whole [dict get $offsets $name $slow]] / [whole [dict get $offsets $name $fast]]" \
      "[whole $setup] ([whole $setup_moved])" [whole [expr {$setup - $setup_moved}] +] \
      "[whole $hold] ([whole $hold_moved])" [whole [expr {$hold_moved - $hold}] +]]
  }
}

source [file join [file dirname [info script]] rst_table.tcl]

set codes [lmap corner [list $slow $fast] {dict get $kit_corner $corner}]
set header [list "clock pin" "worst path" "offset, [join $codes { / }] (ps)" \
  "setup, [lindex $codes 0] (ps)" "setup bought" "hold, [lindex $codes 1] (ps)" "hold cost"]
set source [expr {$run eq "" ? $::env(ODB) : "$::env(ODB) (run $run)"}]

set rst [open $out/offsets.rst w]
set constraints ""
if {$::env(SDC) ne "constraints/$level.func.sdc"} {
  set constraints " and $::env(SDC)"
}
puts $rst ".. Generated by scripts/offsets_table.tcl from $source with $::env(SPEF)$constraints; do not edit."
puts $rst ""
puts $rst "The scheduled clock offsets of ``$level`` are listed in this table. Each SRAM clock"
puts $rst "pin has a row for the read data that it launches (from ``rclk``) and one for the"
puts $rst "SRAM inputs that it captures, each named by the worst path's far end. An offset"
puts $rst "is the pin's clock arrival less the mean ``core_clk`` arrival at the top's"
puts $rst "registers, negative when early. Each slack is the worst of the row's paths as"
puts $rst "built, and in parentheses the worst of the same paths timed again with the pin"
puts $rst "moved to the mean register arrival. Setup bought is the setup slack as built less"
puts $rst "that with the pin moved, and hold cost the hold slack with the pin moved less"
puts $rst "that as built, so a negative figure is a loss of setup or a gain of hold. The SRAM"
puts $rst "has a typical timing view only, derated by 10% in the constraints, so every slack"
puts $rst "and every figure bought or cost here is an estimate."
puts $rst ""
puts $rst [join [table_lines $header $rows] \n]
close $rst

say ""
say "offsets_table $level: [llength $offset_pins] clock pins, [llength $rows] rows in $out/offsets.rst"
close $report
exit 0
