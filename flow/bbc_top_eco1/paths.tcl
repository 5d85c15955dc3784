# ==============================================================================
# paths.tcl : slack of the ECO's new paths on its final parasitics
# ==============================================================================

# The new paths end at the D pins of the registers that the ECO changed or
# added, or start at the added registers, or pass the scan inputs that it
# rewired. Times on the flow's constraints at SS and FF. Run on release
# 1.0's final database too (DB, SPEF), it gives the same groups before the
# ECO, where the added registers are not yet there.
source $::env(PROJECT)/flow/scripts/read_views.tcl

read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $project/constraints/bbc_top.flow.sdc
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF)
}
puts "database $::env(DB)"

source $::env(CONES)
set block [ord::get_db_block]

set changed {}
foreach {name d_reference} $eco_registers_changed {
  lappend changed $name
}
set added {}
foreach {name master d_reference clock_source} $eco_registers_added {
  if {[$block findInst $name] ne "NULL"} {
    lappend added $name
  }
}

# Scan inputs that the ECO rewired: the flop after each new one in its chain
set rewired {}
foreach name $added {
  foreach iterm [[[[$block findInst $name] findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend rewired [[$iterm getInst] getName]
    }
  }
}

proc worst_slack {options corner delay} {
  if {![llength $options]} {
    return "         -"
  }
  set path [lindex [find_timing_paths {*}$options -corner $corner -path_delay $delay] 0]
  if {$path eq ""} {
    return "      none"
  }
  format "%10.1f" [get_property $path slack]
}

# A group with no register in this database is shown as '-'. Names are
# looked up whole, as the database holds them, and a missing one stops the
# script.
proc pins {names pin} {
  if {![llength $names]} {
    return {}
  }
  set found {}
  foreach name $names {
    set object [sta::find_pin $name/$pin]
    if {$object eq "" || $object eq "NULL"} {
      error "paths: no pin $name/$pin"
    }
    lappend found $object
  }
  list -to $found
}
proc cells {names} {
  if {![llength $names]} {
    return {}
  }
  set found {}
  foreach name $names {
    set object [sta::find_instance $name]
    if {$object eq "" || $object eq "NULL"} {
      error "paths: no cell $name"
    }
    lappend found $object
  }
  list -from $found
}

set groups [list \
  "D of the changed registers"   [pins $changed D] \
  "D of the added registers"     [pins $added D] \
  "from the added registers"     [cells $added] \
  "SI of the added registers"    [pins $added SI] \
  "SI after the added registers" [pins $rewired SI]]

puts [format "%-30s %-6s %10s %10s" "paths" corner "setup ps" "hold ps"]
foreach {title options} $groups {
  foreach corner $corners {
    puts [format "%-30s %-6s %s %s" $title $corner [worst_slack $options $corner max] \
      [worst_slack $options $corner min]]
  }
}

# The design's five worst paths, whatever they pass, at each corner
proc worst_paths {corner delay} {
  set paths [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack \
    -group_path_count 5 -endpoint_path_count 1]
  # A path timed in two clock groups (core_clk and scan_clk) shows once
  set lines {}
  foreach path $paths {
    lappend lines [list [get_property $path slack] [format "%s -> %s" \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]]
  }
  set shown 0
  set seen [dict create]
  foreach line [lsort -real -index 0 $lines] {
    lassign $line slack ends
    if {[dict exists $seen $ends] || $shown == 5} continue
    dict set seen $ends 1
    incr shown
    puts [format "  %8.1f  %s" $slack $ends]
  }
}
foreach {corner delay title} {slow max setup fast min hold} {
  puts "\nworst $title paths at $corner (ps):"
  worst_paths $corner $delay
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
