# ==============================================================================
# reset_lead.tcl : how long before a clock edge a reset pin must fall
# ==============================================================================

# Run in openroad with one corner loaded:
#   LEVEL=bbc_top PROJECT=$PWD CORNER=slow ODB=build/bbc_top_eco2/final.odb \
#   SPEF=build/bbc_top_eco2/final.spef [SDC=constraints/bbc_top.func.sdc] \
#   openroad -no_init -no_splash -exit scripts/reset_lead.tcl
#
# core_rst_n and cfg_rst_n clear their synchronizer's flops (and, for the
# core, the core reset register) at once, and the cleared output reaches
# every register of the domain and the partitions' reset pins. The
# constraints bound that path to one period without timing it against a
# clock. Here the pin's fall is timed as an input that falls at the clock
# edge at the block's clock port (input delay 0): the worst setup slack S
# of the paths from the pin's fall through the cleared flop's QN gives the
# lead L = period - S that the fall needs over a clock edge at the port to
# be taken by every register at that edge. A later fall is taken by some
# registers at that edge and by every one at the next. Each domain's line
# names the worst endpoint; a reset whose paths cannot be found fails.
source $::env(PROJECT)/flow/scripts/read_views.tcl

if {[llength $corners] != 1} {
  puts "reset_lead: load one corner (CORNER), not {$corners}"
  exit 1
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$project/constraints/$level.func.sdc"}]
# The SDC without the reset ports' bound and hold exception, whose input
# delay of 0 then times each pin's paths as setup paths of its clock. Each
# of the two lines must be there once.
set channel [open $sdc]
set lines [split [read $channel] "\n"]
close $channel
set kept {}
set dropped 0
foreach line $lines {
  if {[regexp {^set_(max_delay|false_path) .*-from \[get_ports \{core_rst_n cfg_rst_n adc_rst_n\*\}\]} $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
if {$dropped != 2} {
  puts "FAIL  reset_lead: $sdc has $dropped lines of the reset bound and hold exception, not 2"
  exit 1
}
set unbound [file join [expr {[info exists ::env(OUT)] ? $::env(OUT) : "/tmp"}] reset_lead_[pid].sdc]
set channel [open $unbound w]
puts $channel [join $kept "\n"]
close $channel
read_sdc $unbound
file delete $unbound

# The timer leaves a flop's clear-to-output arc out of paths unless this
# is set.
set sta_preset_clear_arcs_enabled 1

set status 0
foreach {port clock through} {
  core_rst_n core_clk {core_reset_n$_DFF_P_/QN}
  cfg_rst_n  cfg_clk  {u_cfg_reset_sync/stage2$_DFF_P_/QN}
} {
  set period [get_property [get_clocks $clock] period]
  set pin [get_pins -quiet $through]
  if {![llength $pin]} {
    puts "FAIL  reset_lead $port: no pin $through"
    set status 1
    continue
  }
  set paths [find_timing_paths -fall_from [get_ports $port] -through $pin -path_delay max \
               -group_path_count 1]
  if {![llength $paths]} {
    puts "FAIL  reset_lead $port: no timed path through $through"
    set status 1
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  puts [format "reset_lead %-10s %s %s: period %.1f ps, worst slack %.1f ps at %s, lead %.1f ps" \
    $port $corners [file tail $sdc] $period $slack $endpoint [expr {$period - $slack}]]
}
exit $status
