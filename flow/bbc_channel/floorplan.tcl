# ==============================================================================
# floorplan.tcl : channel partition outline, pins, taps and scan flops
# ==============================================================================

source $::env(PROJECT)/flow/scripts/read_views.tcl

read_verilog $::env(BUILD)/synth.v
link_design bbc_channel

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# A 1:2 rectangle with the short edge south, its core inset by four rows on
# every side. The first synthesis gave 4,110 um2 of cells after the scan
# swap, taps aside, which fill 58.5% of this core.
set width   60.912
set height  [expr {2 * $width}]
set inset   1.08

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $width $height] \
  -core_area [list $inset $inset [expr {$width - $inset}] [expr {$height - $inset}]]

source $platform/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Pins go on M5 tracks of the edge, in the order given, from west to east.
suppress_message PPL 70

proc place_pin_row {names x_start pitch y} {
  set x $x_start
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x $y] \
      -pin_size {0.024 0.192} -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

proc bus {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  lsort -dictionary -decreasing $names
}

# South edge: the ADC group stands over its die pins, which the top spaces
# 1.008 um apart and centres with the output slice under the partition.
set die_pitch 1.008
set die_pins  50
set south_start [expr {($width - ($die_pins - 1) * $die_pitch) / 2}]
set south [concat adc_clk [bus adc_data*] adc_rst_n]
place_pin_row $south $south_start $die_pitch 0

# North edge: controls from the top to the west of core_clk, samples, status
# and test to the east. core_clk sits at the centre, under the top's trunk.
set north_pitch 0.336
set west [concat [bus ctl_nco_freq*] [bus ctl_gain*] [bus ctl_phase*] \
                 [bus ctl_frame*] ctl_sync core_rst_n test_mode scan_en]
set east [concat [bus scan_in*] [bus scan_out*] [bus sts_fill*] sts_hold \
                 smp_valid [bus smp_data*]]
set centre [expr {$width / 2}]

place_pin_row core_clk $centre 0 $height
place_pin_row $west [expr {$centre - [llength $west] * $north_pitch}] \
  $north_pitch $height
place_pin_row $east [expr {$centre + $north_pitch}] $north_pitch $height

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

source $project/flow/scripts/scan_swap.tcl

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "utilization: %.1f um2 of cells in %.1f um2 of core, %.1f%%" \
  $cell_area $core_area [expr {100 * $cell_area / $core_area}]]

write_db $::env(BUILD)/floorplan.odb
