# ==============================================================================
# port_latency.tcl : clock latency to the top's ports and its tolerance
# ==============================================================================

# Run in openroad once per mode, every corner in one session:
#   LEVEL=bbc_top PROJECT=$PWD MODE=func CORNER="slow typical fast" \
#   ODB=build/bbc_top/final.odb SPEF=build/bbc_top/final.spef OUT=DIR RUN=NAME \
#   openroad -no_init -no_splash -exit scripts/port_latency.tcl
#
# The tolerance of an interface is how far the clock at the neighbouring
# block's registers may lead or lag the reference that the constraints time
# the port against, with every port path of the interface still met: a
# neighbour's clock late by e adds e to the setup slack of the block's
# outputs and takes it from their hold, and takes e from the setup slack of
# the inputs and adds it to their hold.
source $::env(PROJECT)/flow/scripts/read_views.tcl

set mode $::env(MODE)
set out  $::env(OUT)
set run  [expr {[info exists ::env(RUN)] ? $::env(RUN) : ""}]
file mkdir $out
set report [open $out/port_latency_$mode.rpt w]

proc say {text} {
  puts $text
  puts $::report $text
}

proc refuse {text} {
  say "FAIL  $text"
  say "port_latency $::level $::mode: cannot write the table"
  close $::report
  exit 1
}

# ------------------------------------------------------------------------------
# Database, parasitics and constraints
# ------------------------------------------------------------------------------

read_db $::env(ODB)
foreach corner $corners {
  set code [dict get $kit_corner $corner]
  read_spef -corner $corner [string map [list \{corner\} $corner \{kit_corner\} $code] $::env(SPEF)]
}
set ::clock_tree_built 1
read_sdc $project/constraints/$level.$mode.sdc
sta::worst_slack_cmd max

say "level      $level"
say "database   $::env(ODB)"
say "parasitics $::env(SPEF)"
say "corners    $corners"
say "mode       $mode"

# ------------------------------------------------------------------------------
# Interfaces
# ------------------------------------------------------------------------------

# Each interface as {name clock reference inputs outputs}, with the port
# patterns of the constraints. The reference is the register that the
# constraints' mean arrival chose, or the clock's die pin.
set axi_inputs  {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid
                 s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}
set axi_outputs {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready
                 s_axi_rdata* s_axi_rresp* s_axi_rvalid}
if {$mode eq "func"} {
  set interfaces [list \
    [list "output bus"   core_clk mean {}          {out_data* out_valid}] \
    [list "1PPS strobe"  core_clk mean {pps_in}    {}] \
    [list "AXI4-Lite"    cfg_clk  mean $axi_inputs $axi_outputs]]
  foreach channel {0 1 2 3} {
    lappend interfaces [list "ADC bus $channel" adc_clk$channel pin [list adc_data${channel}*] {}]
  }
} else {
  set interfaces [list [list "scan chains" scan_clk mean {scan_in*} {scan_out*}]]
}

# ------------------------------------------------------------------------------
# Clock latency from the clock port
# ------------------------------------------------------------------------------

# Arrival of a rising clock at a pin, {corner ps}, the mean of early and late
proc arrival {pin clock} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found $clock]} {
    return {}
  }
  return [dict map {corner seconds} [dict get $found $clock] {expr {1e12 * $seconds}}]
}

# The reference register of each clock that the constraints chose
set reference [dict create]
foreach key [array names ::clock_arrival::chosen] {
  lassign [split $key ,] clock label
  dict set reference $clock [list $label $::clock_arrival::chosen($key)]
}

# Partition's own mean register latency from its clock pins, by corner
set partition_latency [dict create]
foreach corner $corners {
  set file $project/build/bbc_channel/views/bbc_channel_$corner.latency
  if {![file readable $file]} {
    refuse "no $file"
  }
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(\w+)\s+([0-9.]+)$} $line -> clock value]} {
      dict set partition_latency $corner $clock $value
    }
  }
  close $channel
}

set clock_rows {}
foreach clock [lsort -unique [lmap entry $interfaces {lindex $entry 1}]] {
  set means [lindex [::clock_arrival::measure $clock] 2]
  if {[dict exists $reference $clock]} {
    lassign [dict get $reference $clock] label pin
    set times [arrival $pin $clock]
    foreach corner $corners {
      lappend clock_rows [list $clock [dict get $kit_corner $corner] \
        [format %.1f [dict get $times $corner]] [format %.1f [expr {1e12 * [dict get $means $corner]}]] \
        "register ``$label``"]
    }
  } else {
    # A forwarded ADC clock: its bus is timed at the die pin, and its
    # capture registers sit in the partition behind the partition's pin
    regexp {(\d)$} $clock -> channel
    set pin [get_pins u_channel$channel/adc_clk]
    set times [arrival $pin $clock]
    if {![llength $times]} {
      refuse "$clock reaches no partition pin"
    }
    foreach corner $corners {
      set inside [dict get $partition_latency $corner adc_clk]
      lappend clock_rows [list $clock [dict get $kit_corner $corner] 0.0 \
        [format %.1f [expr {[dict get $times $corner] + $inside}]] \
        [format "die pin; partition pin %.1f ps, capture registers %.1f ps later" [dict get $times $corner] $inside]]
    }
  }
}

# ------------------------------------------------------------------------------
# Port registers and slack of each interface
# ------------------------------------------------------------------------------

proc startpoint {pins} {
  set start [lindex $pins end]
  foreach pin [lreverse $pins] {
    if {![sta::is_clock $pin]} break
    set start $pin
  }
  return $start
}

# Clock pin of the register at a path's end, or "" for a macro or a port
proc register_clock_pin {pin} {
  if {[$pin is_top_level_port]} { return "" }
  set inst [$pin instance]
  if {[get_property $inst ref_name] in $::macros} { return "" }
  if {[sta::is_clock $pin]} { return $pin }
  foreach candidate [get_pins -of_objects $inst] {
    if {[sta::is_clock $candidate] && [get_property $candidate direction] eq "input"} {
      return $candidate
    }
  }
  return ""
}

set macros [::clock_arrival::macros]
set slack_rows {}
set register_rows {}
foreach entry $interfaces {
  lassign $entry name clock kind input_patterns output_patterns
  set inputs  [get_ports -quiet $input_patterns]
  set outputs [get_ports -quiet $output_patterns]
  if {[llength $input_patterns] && ![llength $inputs] || [llength $output_patterns] && ![llength $outputs]} {
    refuse "$name: its port patterns match no port"
  }

  # Registers at the ports, from the worst path of every port
  set registers [dict create]
  foreach {selection end} [list [list -from $inputs] endpoint [list -to $outputs] startpoint] {
    if {![llength [lindex $selection 1]]} continue
    foreach path_end [find_timing_paths {*}$selection -path_delay max -group_path_count 100000 \
                        -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set pins [[$path_end path] pins]
      set pin [expr {$end eq "endpoint" ? [lindex $pins 0] : [startpoint $pins]}]
      set clock_pin [register_clock_pin $pin]
      if {$clock_pin ne ""} {
        dict set registers [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  foreach corner $corners {
    set times {}
    dict for {label pin} $registers {
      set time [arrival $pin $clock]
      if {[dict exists $time $corner]} { lappend times [dict get $time $corner] }
    }
    if {[llength $times]} {
      lappend register_rows [list $name [dict get $kit_corner $corner] [llength $times] \
        [format %.1f [tcl::mathfunc::min {*}$times]] [format %.1f [tcl::mathfunc::max {*}$times]]]
    } else {
      lappend register_rows [list $name [dict get $kit_corner $corner] 0 - -]
    }
  }

  # Worst setup and hold of the interface's inputs and outputs
  foreach corner $corners {
    set figures [dict create]
    foreach {direction selection} [list in [list -from $inputs] out [list -to $outputs]] {
      if {![llength [lindex $selection 1]]} continue
      foreach {check delay} {setup max hold min} {
        set worst ""
        foreach path_end [find_timing_paths {*}$selection -path_delay $delay -scenes $corner -group_path_count 1] {
          set value [expr {1e12 * [$path_end slack]}]
          if {$worst eq "" || $value < $worst} { set worst $value }
        }
        if {$worst eq ""} {
          refuse "$name: no timed $check path $direction at $corner"
        }
        dict set figures $direction $check $worst
      }
    }

    # A neighbour's clock early by e: outputs lose e of setup, inputs lose e of hold
    set early {}
    set late {}
    if {[dict exists $figures out]} {
      lappend early [dict get $figures out setup]
      lappend late  [dict get $figures out hold]
    }
    if {[dict exists $figures in]} {
      lappend early [dict get $figures in hold]
      lappend late  [dict get $figures in setup]
    }
    set show {}
    foreach direction {in out} {
      foreach check {setup hold} {
        lappend show [expr {[dict exists $figures $direction] ? [format %.1f [dict get $figures $direction $check]] : "-"}]
      }
    }
    lappend slack_rows [concat [list $name [dict get $kit_corner $corner]] $show \
      [format %.1f [tcl::mathfunc::min {*}$early]] [format %.1f [tcl::mathfunc::min {*}$late]]]
  }
}

# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] rst_table.tcl]

set source [expr {$run eq "" ? $::env(ODB) : "$::env(ODB) (run $run)"}]
set rst [open $out/port_latency_$mode.rst w]
puts $rst ".. Generated by scripts/port_latency.tcl from $source with $::env(SPEF), mode $mode; do not edit."
puts $rst ""
puts $rst "Reference latency: the clock's arrival from its port at the reference that the"
puts $rst "constraints time the ports against, and the mean over all the top's registers."
puts $rst ""
puts $rst [join [table_lines {clock corner "reference (ps)" "mean of registers (ps)" reference} $clock_rows] \n]
puts $rst ""
puts $rst "Port registers of the top: count and clock arrival range from the clock port."
puts $rst ""
puts $rst [join [table_lines {interface corner registers "earliest (ps)" "latest (ps)"} $register_rows] \n]
puts $rst ""
puts $rst "Worst slack of each interface's inputs and outputs, and the tolerance: how far the"
puts $rst "neighbour's register clock may lead (early) or lag (late) the reference."
puts $rst ""
puts $rst [join [table_lines {interface corner "in setup" "in hold" "out setup" "out hold" "early (ps)" "late (ps)"} $slack_rows] \n]
close $rst

foreach line [concat [table_lines {clock corner "reference (ps)" "mean of registers (ps)" reference} $clock_rows] \
                     [table_lines {interface corner registers "earliest (ps)" "latest (ps)"} $register_rows] \
                     [table_lines {interface corner "in setup" "in hold" "out setup" "out hold" "early (ps)" "late (ps)"} $slack_rows]] {
  say $line
}
say ""
say "port_latency $level $mode: [llength $interfaces] interfaces, tables in $out/port_latency_$mode.rst"
close $report
exit 0
