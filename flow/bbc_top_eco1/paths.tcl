# ==============================================================================
# paths.tcl : slack of the ECO's new paths on its final parasitics
# ==============================================================================

# The new paths end at the D pins of the registers that the ECO changed or
# added, or start at the added registers, or pass the scan inputs that it
# rewired. Times on the flow's constraints at SS and FF, one corner a
# session's timer at a time, as sign-off reads them.
source $::env(PROJECT)/flow/scripts/read_views.tcl

read_db $::env(BUILD)/final.odb
set ::clock_tree_built 1
read_sdc $project/constraints/bbc_top.flow.sdc
foreach corner $corners {
  read_spef -corner $corner $::env(BUILD)/final.spef
}

source $::env(BUILD)/cones.tcl

set changed {}
foreach {name d_reference} $eco_registers_changed {
  lappend changed $name
}
set added {}
foreach {name master d_reference clock_source} $eco_registers_added {
  lappend added $name
}

# Scan inputs that the ECO rewired: the flop after each new one in its chain
set rewired {}
foreach name $added {
  foreach iterm [[[[ord::get_db_block] findInst $name] findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend rewired [[$iterm getInst] getName]
    }
  }
}

proc worst_slack {options corner delay} {
  set path [lindex [find_timing_paths {*}$options -corner $corner -path_delay $delay] 0]
  if {$path eq ""} {
    return "      none"
  }
  format "%10.1f" [get_property $path slack]
}

proc pins {names pin} {
  get_pins [lmap name $names {string cat $name / $pin}]
}

set groups [list \
  "D of the changed registers"   [list -to [pins $changed D]] \
  "D of the added registers"     [list -to [pins $added D]] \
  "from the added registers"     [list -from [get_cells $added]] \
  "SI of the added registers"    [list -to [pins $added SI]] \
  "SI after the added registers" [list -to [pins $rewired SI]]]

puts [format "%-30s %-6s %10s %10s" "paths" corner "setup ps" "hold ps"]
foreach {title options} $groups {
  foreach corner $corners {
    puts [format "%-30s %-6s %s %s" $title $corner [worst_slack $options $corner max] \
      [worst_slack $options $corner min]]
  }
}

puts "\nworst setup path at slow:"
report_checks -path_delay max -corner slow -format end -group_path_count 5
puts "\nworst hold path at fast:"
report_checks -path_delay min -corner fast -format end -group_path_count 5
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
