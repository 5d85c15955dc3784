# ============================================================================
# move_adc_pin.tcl : bad floorplan for the floorplan check
# ============================================================================

# Moves adc_data[0] from the south edge to the north edge of the partition,
# which the floorplan check must refuse.

read_db build/bbc_channel/floorplan.odb
set block [ord::get_db_block]
set die   [$block getDieArea]
set bpin  [lindex [[$block findBTerm {adc_data[0]}] getBPins] 0]
set box   [$bpin getBBox]
set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
set height [expr {[$box yMax] - [$box yMin]}]

foreach shape [$bpin getBoxes] {
  odb::dbBox_destroy $shape
}
odb::dbBox_create $bpin $layer [$box xMin] [expr {[$die yMax] - $height}] [$box xMax] [$die yMax]

write_db build/bbc_channel/fault_floorplan.odb
