# ==============================================================================
# flat_timing.tcl : one mode and corner of the linked hierarchy
# ==============================================================================

# Run by scripts/flat_timing.sh in sta, one session per mode and corner.
set top    $::env(TOP)
set mode   $::env(MODE)
set corner $::env(CORNER)
set out    $::env(OUT)
set label  "$mode $corner"

set failures 0
set checks   0
file mkdir $out
set report [open $out/flat_${mode}_$corner.rpt w]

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

set phase_start [clock seconds]
set phase_times {}
proc phase {name} {
  set now [clock seconds]
  lappend ::phase_times "$name [expr {$now - $::phase_start}] s"
  set ::phase_start $now
}

# Parasitics may be named by corner (slow) or by the kit's code (SS)
proc with_corner {path} {
  set code [dict get {slow SS typical TT fast FF} $::corner]
  string map [list \{corner\} $::corner \{kit_corner\} $code] $path
}

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The kit's tables carry arcs from output pins that the timer drops, and its
# fast RVT library lists the XOR and half-adder arcs unlike the slow one.
suppress_msg 1212 1111

set lib_dir  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set kit_code [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${kit_code}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${kit_code}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${kit_code}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${kit_code}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit_code}_nldm_220123.lib
}

# The SRAM has one typical view, read at every corner and derated in the SDC
read_liberty $lib_dir/fakeregfile_64x64.lib

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

# The partition's own netlist is read, never its timing view, so that the
# partition links as a module with every register inside.
set partition $::env(PARTITION)
read_verilog $::env(TOP_NETLIST)
if {$::env(PARTITION_NETLIST) ne ""} {
  read_verilog $::env(PARTITION_NETLIST)
}
link_design $top
phase "libraries and netlists"

set instances {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq $partition} {
    lappend instances [get_full_name $cell]
  }
}
if {$::env(PARTITION_NETLIST) ne "" && ![llength $instances]} {
  error "$top holds no instance of $partition"
}
foreach instance $instances {
  if {![llength [get_cells $instance/*]]} {
    error "$instance is linked to no netlist of $partition"
  }
}

say "design     $top, [llength [get_cells -hierarchical *]] instances"
if {[llength [get_cells -quiet -hierarchical -filter "ref_name == fakeregfile_64x64" *]]} {
  say "note       the SRAM is timed on its typical view with 10% derates, so its paths are estimates"
}
say "partitions [expr {[llength $instances] ? [join $instances] : "none"}]"
say "mode       $mode"
say "corner     $corner"

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

read_spef [with_corner $::env(TOP_SPEF)]
foreach instance $instances {
  read_spef -path $instance [with_corner $::env(PARTITION_SPEF)]
}

phase "parasitics"

# A net that no SPEF annotates is timed without wire, so a driver with loads
# left unannotated stops the run. Dummy loads of the trees drive no net.
report_parasitic_annotation -report_unannotated > $out/annotation_${mode}_$corner.txt
set channel [open $out/annotation_${mode}_$corner.txt]
set annotation [read $channel]
close $channel
set bare {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pins [get_pins -quiet $name]
  if {[llength $pins]} {
    set nets [get_nets -quiet -of_objects $pins]
  } else {
    set nets [get_nets -quiet $name]
  }
  set loads 0
  foreach net $nets {
    incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {$loads} {
    lappend bare $name
  }
}
if {![regexp {Found (\d+) partially unannotated} $annotation -> partial]} {
  error "no parasitic annotation report"
}
judge [expr {[llength $bare] == 0 && $partial == 0}] \
  "parasitics $label: [llength $bare] loaded drivers unannotated, $partial partially\
[expr {[llength $bare] ? "(first [lrange $bare 0 2])" : ""}]"

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# In sta the constraints' mean arrival counts the SRAMs' read clocks among
# the registers, which the sign-off in openroad leaves out. Eight pins among
# some 19,000 registers move that mean by well under a picosecond.
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  say "constraints $sdc"
  read_sdc $sdc
}

# The partition's internal exceptions (its crossings) are not in the top's
# constraints. They are taken from the partition's own SDC and applied in
# each copy; port-level lines stay out, since the top's SDC times the ports.
proc partition_exceptions {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel

  set commands {}
  set command ""
  foreach line [split $text \n] {
    append command $line \n
    if {![info complete $command]} continue
    set command [string trim $command]
    if {$command ne "" && ![string match #* $command]} {
      lappend commands $command
    }
    set command ""
  }

  set kept {}
  set port_variables {}
  foreach command $commands {
    set words [regexp -all -inline {\S+} $command]
    set on_ports [regexp {get_ports|all_inputs|all_outputs|at_mean_arrival|get_clocks} $command]
    foreach variable $port_variables {
      if {[string first "\$$variable" $command] >= 0} { set on_ports 1 }
    }
    switch -- [lindex $words 0] {
      set {
        if {$on_ports} {
          lappend port_variables [lindex $words 1]
        } else {
          lappend kept [list [lindex $words 1] $command]
        }
      }
      set_max_delay - set_min_delay - set_false_path - set_multicycle_path - set_disable_timing {
        if {!$on_ports} {
          lappend kept [list "" $command]
        }
      }
    }
  }
  return $kept
}

if {[llength $instances]} {
  set partition_sdc [string map [list \{mode\} $mode] $::env(PARTITION_SDC)]
  set exceptions [partition_exceptions $partition_sdc]
  say "partition exceptions from $partition_sdc:"
  foreach entry $exceptions {
    say "  [regsub -all {\s+} [lindex $entry 1] { }]"
  }
  foreach instance $instances {
    current_instance $instance
    foreach entry $exceptions {
      lassign $entry variable command
      namespace eval ::partition_sdc $command
      if {$variable ne "" && ![llength [set ::partition_sdc::$variable]]} {
        current_instance
        error "$variable matches nothing in $instance"
      }
    }
    current_instance
  }
}

phase "constraints"

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------

set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns  [sta::worst_slack -min]
set hold_tns  [sta::total_negative_slack -min]

say ""
say [format "setup WNS %9.1f ps  TNS %11.1f ps" $setup_wns $setup_tns]
say [format "hold  WNS %9.1f ps  TNS %11.1f ps" $hold_wns $hold_tns]
judge [expr {$setup_wns >= 0.0}] [format "setup %s WNS %.1f ps, TNS %.1f ps" $label $setup_wns $setup_tns]
judge [expr {$hold_wns >= 0.0}]  [format "hold %s WNS %.1f ps, TNS %.1f ps" $label $hold_wns $hold_tns]

# The startpoint is the last clock pin of a launch, or the input port
proc startpoint {pins} {
  set start [lindex $pins end]
  foreach pin [lreverse $pins] {
    if {![sta::is_clock $pin]} break
    set start $pin
  }
  return [get_full_name $start]
}

# Worst path of each kind in brief, then the worst endpoints of each group
# and the worst paths in full in the report
foreach {kind delay} {setup max hold min} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1]
  set worst ""
  foreach end $ends {
    if {$worst eq "" || [$end slack] < [$worst slack]} { set worst $end }
  }
  if {$worst ne ""} {
    set pins [[$worst path] pins]
    say [format "worst %-5s %8.1f ps  %s to %s" $kind [expr {1e12 * [$worst slack]}] \
      [startpoint $pins] [get_full_name [lindex $pins 0]]]
  }
}
close $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end \
  >> $out/flat_${mode}_$corner.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end \
  >> $out/flat_${mode}_$corner.rpt
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
  >> $out/flat_${mode}_$corner.rpt
report_checks -path_delay min -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
  >> $out/flat_${mode}_$corner.rpt
set report [open $out/flat_${mode}_$corner.rpt a]
phase "timing and paths"

# ------------------------------------------------------------------------------
# core_clk across the hierarchy
# ------------------------------------------------------------------------------

# Each register's arrival is the mean of its early and late latency from the
# top's core_clk port, as the constraints measure it. The SRAMs' clock pins,
# which are scheduled apart, are left out, and so are the register clock
# pins listed in OFFSET_PINS.
set skew "-"
set insertion "-"
if {$mode eq "func"} {
  set offset_patterns {}
  if {[info exists ::env(OFFSET_PINS)]} {
    set offset_patterns [regexp -all -inline {\S+} $::env(OFFSET_PINS)]
  }
  set latencies [::clock_arrival::latencies fakeregfile_64x64]
  if {![dict exists $latencies core_clk]} {
    error "core_clk reaches no register with a propagated clock"
  }
  set groups [dict create]
  set all {}
  dict for {pin corners} [dict get $latencies core_clk] {
    set name [get_full_name $pin]
    set skip 0
    foreach pattern $offset_patterns {
      if {[string match $pattern $name]} { set skip 1 }
    }
    if {$skip} continue
    set time [expr {1e12 * [lindex [dict values $corners] 0]}]
    set group $top
    foreach instance $instances {
      if {[string match $instance/* $name]} { set group $instance }
    }
    dict lappend groups $group $time
    lappend all $time
  }

  say ""
  say [format "%-14s %9s %8s %8s %8s %8s" "core_clk" registers min mean max spread]
  dict set groups "all" $all
  dict for {group times} $groups {
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    say [format "%-14s %9d %8.1f %8.1f %8.1f %8.1f" $group [llength $times] $low \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $high [expr {$high - $low}]]
  }
  set insertion [tcl::mathfunc::max {*}$all]
  set skew [expr {$insertion - [tcl::mathfunc::min {*}$all]}]
  judge [expr {$skew <= 100.0}] [format "core_clk skew across the hierarchy %s %.1f ps, limit 100 ps" $corner $skew]
  judge [expr {$insertion <= 600.0}] [format "core_clk insertion from the top root %s %.1f ps, limit 600 ps" $corner $insertion]
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

phase "clock arrivals"
say ""
say "run time: [join $phase_times ", "]"
say [format "figures %-5s %-7s %9.1f %11.1f %9.1f %11.1f %7s %9s" $mode $corner $setup_wns $setup_tns \
  $hold_wns $hold_tns [expr {$skew eq "-" ? "-" : [format %.1f $skew]}] \
  [expr {$insertion eq "-" ? "-" : [format %.1f $insertion]}]]
say "flat_timing $top $label: [expr {$checks - $failures}] passed, $failures failed"
close $report
exit [expr {$failures > 0}]
