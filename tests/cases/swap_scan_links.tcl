# ============================================================================
# swap_scan_links.tcl : bad netlist for the scan shift check
# ============================================================================

# Swaps the scan inputs of one flop in each of two chains, so that each chain
# continues along the other from there and both change length. The scan
# shift check must refuse exactly these two chains.

source [file join [file dirname [info script]] .. .. scripts gate_sim.tcl]

set netlist    $::env(NETLIST)
set chain_file $::env(CHAINS)
set chain_a    $::env(CHAIN_A)
set chain_b    $::env(CHAIN_B)
set out        $::env(OUT)

proc quote_re {text} {
  regsub -all {[][{}()*+?.\\^$|]} $text {\\&}
}

# The database escapes brackets in the chain file; the netlist writes such
# names as escaped identifiers.
proc verilog_name {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
    return $name
  }
  return "\\$name "
}

set flops [dict create]
foreach line [split [read_text $chain_file] "\n"] {
  if {[regexp {^\s*(\d+)\s+(\S+)} $line -> bit name]} {
    dict lappend flops $bit $name
  }
}
foreach bit [list $chain_a $chain_b] {
  if {![dict exists $flops $bit]} {
    puts "chain $bit is not in $chain_file"
    exit 1
  }
}

set text [read_text $netlist]

# Scan input of a flop: start and end of the net inside .SI( )
proc scan_input {text name} {
  set pattern "\\s(SDF\\w+)\\s+[quote_re [verilog_name $name]]\\s*\\("
  if {![regexp -indices $pattern $text match]} {
    puts "flop $name is not in the netlist"
    exit 1
  }
  set start [lindex $match 1]
  set end [string first ");" $text $start]
  if {![regexp -indices -start $start {\.SI\(\s*(\\\S+ |[^\s()]+)\s*\)} $text -> net] \
      || [lindex $net 1] > $end} {
    puts "flop $name has no scan input"
    exit 1
  }
  return $net
}

set position_a [expr {[llength [dict get $flops $chain_a]] / 2}]
set position_b [expr {[llength [dict get $flops $chain_b]] / 3}]
set flop_a [lindex [dict get $flops $chain_a] $position_a]
set flop_b [lindex [dict get $flops $chain_b] $position_b]
set net_a [scan_input $text $flop_a]
set net_b [scan_input $text $flop_b]
set name_a [string range $text {*}$net_a]
set name_b [string range $text {*}$net_b]

# The later span is replaced first so that the earlier offsets hold
if {[lindex $net_a 0] > [lindex $net_b 0]} {
  set text [string replace $text {*}$net_a $name_b]
  set text [string replace $text {*}$net_b $name_a]
} else {
  set text [string replace $text {*}$net_b $name_a]
  set text [string replace $text {*}$net_a $name_b]
}
write_text $out $text

puts "swapped the scan inputs of [string map {\\ ""} $flop_a] (chain $chain_a, flop [expr {$position_a + 1}])\
      and [string map {\\ ""} $flop_b] (chain $chain_b, flop [expr {$position_b + 1}])"
