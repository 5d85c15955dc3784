# ============================================================================
# four_state.tcl : four-state reset simulation of a level's netlist
# ============================================================================

source [file join [file dirname [info script]] gate_sim.tcl]

set check four_state
set level [env_or LEVEL ""]
if {$level ni {bbc_channel bbc_top}} {
  fail_check $check "LEVEL must be bbc_channel or bbc_top, not '$level'"
}
set netlist [env_or NETLIST build/$level/final.v]
set out_dir [env_or OUT build/$level/gate]
set timeout [env_or TIMEOUT 1200]
file mkdir $out_dir

# Control outputs that the bench watches
set watched [dict create \
  bbc_channel {smp_valid sts_hold sts_fill} \
  bbc_top     {out_valid s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp
               s_axi_arready s_axi_rvalid s_axi_rresp}]
set outputs [dict get $watched $level]

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

set netlists [list [require_file $check $netlist "netlist"]]
if {$level eq "bbc_top"} {
  lappend netlists [require_file $check [env_or PARTITION_NETLIST build/bbc_channel/final.v] "partition netlist"]
  lappend netlists [require_file $check $project/tb/models/fakeregfile_64x64.v "SRAM model"]
}
set texts {}
foreach path $netlists {
  lappend texts [read_text $path]
}
puts "four state $level: [join $netlists {, }]"
set models [cell_models $check $out_dir $texts]

set bench $project/tb/gate/${level}_four_state_tb.sv
set sources [list $project/tb/gate/unknown_watch.sv [require_file $check $bench "bench"] \
               {*}$models {*}$netlists]
set output [icarus $check $out_dir ${level}_four_state_tb $sources {} $timeout]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report {}
set seen {}
set lines [split [string trim $output] "\n"]
foreach line $lines {
  if {[regexp {^output  } $line] || [regexp {^four state:} $line] || [regexp {^FAIL} $line]} {
    lappend report $line
  } elseif {[regexp {^(\S+)\s+\d+\s.*\s(pass|FAIL)$} $line -> name]} {
    lappend report $line
    lappend seen $name
  }
}
puts [join $report "\n"]
if {[lsort $seen] ne [lsort $outputs]} {
  fail_check $check "the bench reported [lsort $seen], wanted [lsort $outputs]"
}
if {[lindex [lsearch -all -inline -regexp $lines {^FOUR STATE }] end] ne "FOUR STATE PASS"} {
  puts "FOUR STATE FAIL"
  exit 1
}
puts "FOUR STATE PASS"
