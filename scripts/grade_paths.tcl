# ==============================================================================
# grade_paths.tcl : worst paths of a level by kind
# ==============================================================================

# Run in openroad with LEVEL, PROJECT, DB, SPEF (a path holding {kit_corner}),
# SDC and CORNER (the corners, e.g. "slow typical fast"). Prints the worst
# setup and hold slack of each kind of path at every corner of one mode.
source $::env(PROJECT)/flow/scripts/read_views.tcl

read_db $::env(DB)
foreach corner $corners {
  set code [dict get $kit_corner $corner]
  read_spef -corner $corner [string map [list \{kit_corner\} $code] $::env(SPEF)]
}
set ::clock_tree_built 1
read_sdc $::env(SDC)

puts "database    $::env(DB)"
puts "parasitics  $::env(SPEF)"
puts "sdc         $::env(SDC)"

# ------------------------------------------------------------------------------
# Kinds of path
# ------------------------------------------------------------------------------

# all_registers also returns the macros (SRAMs and partition views), which
# get kinds of their own.
proc registers {clock} {
  set found {}
  foreach instance [all_registers -clock $clock -edge_triggered] {
    if {![[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
      lappend found $instance
    }
  }
  return $found
}

# Scan pins of a partition are left out: the scan ports' own kinds hold them.
proc macro_pins {master direction} {
  set found {}
  foreach instance [get_cells -hierarchical *] {
    set db_instance [sta::sta_to_db_inst $instance]
    if {[[$db_instance getMaster] getName] ne $master} continue
    foreach pin [get_pins -of_objects $instance -filter "direction == $direction"] {
      if {![string match scan_* [get_property $pin lib_pin_name]]} {
        lappend found $pin
      }
    }
  }
  return $found
}

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
set kinds {}

foreach clock $clocks {
  set members [registers $clock]
  if {[llength $members]} {
    lappend kinds "register to register, $clock" [list -from $members -to $members]
  }
}

foreach launch $clocks {
  foreach capture $clocks {
    if {$launch ne $capture} {
      lappend kinds "crossing $launch to $capture" \
        [list -from [get_clocks $launch] -to [get_clocks $capture]]
    }
  }
}

if {$level eq "bbc_top"} {
  lappend kinds "SRAM outputs" [list -through [macro_pins fakeregfile_64x64 output]]
  lappend kinds "SRAM inputs" [list -to [macro_pins fakeregfile_64x64 input]]
  lappend kinds "partition outputs" [list -through [macro_pins bbc_channel output]]
  lappend kinds "partition inputs" [list -to [macro_pins bbc_channel input]]
}

set scan_inputs  [get_ports -quiet scan_in*]
set scan_outputs [get_ports -quiet scan_out*]
set inputs  {}
set outputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match scan_* [get_name $port]]} {
    lappend inputs $port
  }
}
foreach port [all_outputs] {
  if {![string match scan_* [get_name $port]]} {
    lappend outputs $port
  }
}
lappend kinds "input ports" [list -from $inputs]
lappend kinds "output ports" [list -to $outputs]
lappend kinds "scan inputs" [list -from $scan_inputs]
lappend kinds "scan outputs" [list -to $scan_outputs]

# ------------------------------------------------------------------------------
# Worst path of each kind
# ------------------------------------------------------------------------------

proc worst {options corner delay} {
  set path [lindex [find_timing_paths {*}$options -corner $corner -path_delay $delay -sort_by_slack] 0]
  if {$path eq ""} {
    return [list - ""]
  }
  set ends "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
  list [format %.1f [get_property $path slack]] $ends
}

# A kind with no timed path (clocks with no path between them) is left out
puts [format "%-36s %-7s %9s %9s  %s" kind corner "setup ps" "hold ps" "worst setup path"]
set shown 0
foreach {kind options} $kinds {
  set lines {}
  foreach corner $corners {
    lassign [worst $options $corner max] setup ends
    lassign [worst $options $corner min] hold
    if {$setup ne "-" || $hold ne "-"} {
      lappend lines [format "%-36s %-7s %9s %9s  %s" $kind $corner $setup $hold $ends]
    }
  }
  if {[llength $lines]} {
    puts [join $lines \n]
    incr shown
  }
}
puts "grade_paths $level: $shown kinds with timed paths"
