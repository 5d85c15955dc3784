# ============================================================================
# swap_pins.tcl : top database with two south pins swapped
# ============================================================================

# Swaps the shapes of the two pins named in PINS, which must both stand on
# the south edge, in a copy of the database ODB written to OUT. The pin
# order check must refuse the copy on those two pins.

read_db $::env(ODB)
set block [ord::get_db_block]
set die   [$block getDieArea]

set shapes {}
foreach name $::env(PINS) {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no pin $name in $::env(ODB)"
  }
  set bpin [lindex [$bterm getBPins] 0]
  set box  [lindex [$bpin getBoxes] 0]
  if {[$box yMin] != [$die yMin]} {
    error "$name is not on the south edge"
  }
  lappend shapes [list $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $shapes] != 2} {
  error "PINS names [llength $shapes] pins, where two are swapped"
}

foreach this $shapes other [lreverse $shapes] {
  set bpin [lindex $this 0]
  foreach box [$bpin getBoxes] {
    odb::dbBox_destroy $box
  }
  odb::dbBox_create $bpin {*}[lrange $other 1 end]
}
puts "swapped [join $::env(PINS) { and }]"

file mkdir [file dirname $::env(OUT)]
write_db $::env(OUT)
