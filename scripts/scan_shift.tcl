# ============================================================================
# scan_shift.tcl : scan shift simulation of a level's netlist
# ============================================================================

source [file join [file dirname [info script]] gate_sim.tcl]

set check scan_shift
set level [env_or LEVEL ""]
if {$level ni {bbc_channel bbc_top}} {
  fail_check $check "LEVEL must be bbc_channel or bbc_top, not '$level'"
}
set netlist       [env_or NETLIST build/$level/final.v]
set chain_file    [env_or CHAINS build/$level/scan_chains.txt]
set out_dir       [env_or OUT build/$level/gate]
set pattern       [env_or PATTERN 192]
set timeout       [env_or TIMEOUT 1200]
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# scan_stitch.tcl writes one line per flop, "bit name", from scan_in to
# scan_out. Every flop passes the bit on from QN, so a chain of odd length
# delivers it inverted.
proc chain_lengths {check path} {
  set lengths [dict create]
  foreach line [split [read_text [require_file $check $path "chain file"]] "\n"] {
    if {[regexp {^\s*(\d+)\s+\S} $line -> bit]} {
      dict incr lengths $bit
    }
  }
  return $lengths
}

set chains [dict create]
if {$level eq "bbc_channel"} {
  set chains [chain_lengths $check $chain_file]
  set wanted 5
} else {
  set partition_chain_file [env_or PARTITION_CHAINS build/bbc_channel/scan_chains.txt]
  set partition_chains [chain_lengths $check $partition_chain_file]
  if {[lsort -integer [dict keys $partition_chains]] ne {0 1 2 3 4}} {
    fail_check $check "partition chain file $partition_chain_file holds chains [dict keys $partition_chains]"
  }
  for {set channel 0} {$channel < 4} {incr channel} {
    dict for {bit length} $partition_chains {
      dict set chains [expr {5 * $channel + $bit}] $length
    }
  }
  dict for {bit length} [chain_lengths $check $chain_file] {
    if {$bit < 20} {
      fail_check $check "top chain file $chain_file holds chain $bit, below the top's range 20 to 23"
    }
    dict set chains $bit $length
  }
  set wanted 24
}

set bits [lsort -integer [dict keys $chains]]
set expected_bits {}
for {set bit 0} {$bit < $wanted} {incr bit} {
  lappend expected_bits $bit
}
if {$bits ne $expected_bits} {
  fail_check $check "chains $bits found, wanted 0 to [expr {$wanted - 1}]"
}

set table ""
foreach bit $bits {
  set length [dict get $chains $bit]
  append table "$bit $length [expr {$length % 2}]\n"
}
set table_path $out_dir/scan_chains.table
write_text $table_path $table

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
puts "scan shift $level: [join $netlists {, }]"
set models [cell_models $check $out_dir $texts]

set bench $project/tb/gate/${level}_shift_tb.sv
set sources [list $project/tb/gate/scan_shift_check.sv [require_file $check $bench "bench"] \
               {*}$models {*}$netlists]
set output [icarus $check $out_dir ${level}_shift_tb $sources \
              [list +chains=$table_path +pattern=$pattern] $timeout]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set reported 0
set report {}
set lines [split [string trim $output] "\n"]
foreach line $lines {
  if {[regexp {^chain  length} $line] || [regexp {^scan shift:} $line] || [regexp {^FAIL} $line]} {
    lappend report $line
  } elseif {[regexp {^\s*\d+\s+\d+\s+(true|inverted)\s+(pass|FAIL)\M} $line]} {
    lappend report $line
    incr reported
  }
}
puts [join $report "\n"]
if {$reported != $wanted} {
  fail_check $check "the bench reported $reported chains of $wanted"
}
if {[lindex [lsearch -all -inline -regexp $lines {^SCAN SHIFT }] end] ne "SCAN SHIFT PASS"} {
  puts "SCAN SHIFT FAIL"
  exit 1
}
puts "SCAN SHIFT PASS"
