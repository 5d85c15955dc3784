# ==============================================================================
# floorplan.tcl : top outline, partitions, SRAMs, pins, taps and scan flops
# ==============================================================================

source $::env(PROJECT)/flow/scripts/read_views.tcl

read_verilog $::env(BUILD)/synth.v
link_design bbc_top

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The four partitions stand in a row on a strip of port buffers, with
# routing-only channels between them. Their x positions are multiples of
# 0.432 um, so that their M5 pins fall on the top's tracks and rows.
set partition        [$db findMaster bbc_channel]
set partition_width  [microns [$partition getWidth]]
set partition_height [microns [$partition getHeight]]

set inset        1.08
set west         1.296
set channel      11.664
set strip        7.02
set step         [expr {$partition_width + $channel}]
set die_width    [expr {2 * $west + 4 * $partition_width + 3 * $channel}]

# The north region holds the top's own logic beside the SRAMs. Its height
# gives that logic, after the scan swap, 45% of the rows left free by the
# SRAMs and their halos, the port strip's rows counted in. At 55% the
# column between channels 1 and 2's SRAMs overflowed on M2 and M4 at global
# route (run 08).
set flop_growth 0.0729
set logic_area  0.0
set sram_count  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[$master getName] eq "fakeregfile_64x64"} {
      incr sram_count
    }
    continue
  }
  set logic_area [expr {$logic_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[regexp {^DFFHQN} [$master getName]]} {
    set logic_area [expr {$logic_area + $flop_growth}]
  }
}
set sram        [$db findMaster fakeregfile_64x64]
set sram_width  [microns [$sram getWidth]]
set sram_height [microns [$sram getHeight]]
set halo        1.08
set sram_area   [expr {$sram_count * ($sram_width + 2 * $halo) * ($sram_height + 2 * $halo)}]

set row_width   [expr {$die_width - 2 * $inset}]
set strip_rows  [expr {$row_width * ($strip - $inset - $halo)}]
set north_area  [expr {$logic_area / 0.45 + $sram_area - $strip_rows}]
set north       [expr {0.27 * ceil($north_area / $row_width / 0.27)}]
set die_height  [expr {$strip + $partition_height + $halo + $north + $inset}]

puts [format "top logic %.1f um2 after the scan swap, north region %.2f um high" $logic_area $north]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $inset $inset [expr {$die_width - $inset}] [expr {$die_height - $inset}]]

source $platform/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------

# Channel K's partition stands K steps east of the first, data flowing north.
set partition_x {}
foreach channel_index {0 1 2 3} {
  set x [expr {$west + $channel_index * $step}]
  lappend partition_x $x
  place_macro -macro_name u_channel$channel_index -location [list $x $strip] -orientation R0
}

# The channels between partitions carry routing only: they get a placement
# blockage here and lose their rows below.
set channel_boxes {}
foreach channel_index {1 2 3} {
  set x [lindex $partition_x $channel_index]
  set box [list [expr {round(($x - $channel) * $dbu)}] [expr {round($strip * $dbu)}] \
                [expr {round($x * $dbu)}] [expr {round(($strip + $partition_height) * $dbu)}]]
  odb::dbBlockage_create $block {*}$box
  lappend channel_boxes $box
}

# ------------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------------

# Each channel's two banks stand over its partition with the hist logic
# between them. All SRAM pins are on one edge, so the west bank is mirrored
# to face east and the east bank faces west.
set sram_y [expr {$strip + $partition_height + 2 * $halo}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  if {![regexp {gen_channel\\?\[(\d)\\?\]\.u_hist/u_bank(\d)/} [$inst getName] -> channel_index bank]} {
    error "SRAM [$inst getName] belongs to no channel"
  }
  set x [lindex $partition_x $channel_index]
  if {$bank == 0} {
    place_macro -macro_name [$inst getName] -orientation MY \
      -location [list [expr {$x + 2 * $halo}] $sram_y]
  } else {
    place_macro -macro_name [$inst getName] -orientation R0 \
      -location [list [expr {$x + $partition_width - 2 * $halo - $sram_width}] $sram_y]
  }
}

# ------------------------------------------------------------------------------
# Port strip
# ------------------------------------------------------------------------------

# The strip under the partitions is for the port registers and buffers.
# Core logic placed there reaches the north region only over the
# partitions, where M1 to M6 are taken (run 08). A blockage of 10% density
# keeps global placement out of it; flow/scripts/place.tcl removes it
# after global placement, before the taps' check and legalization.
set strip_blockage [odb::dbBlockage_create $block \
  [expr {round($inset * $dbu)}] [expr {round($inset * $dbu)}] \
  [expr {round(($die_width - $inset) * $dbu)}] [expr {round($strip * $dbu)}]]
$strip_blockage setMaxDensity 10

# Partitions and SRAMs keep their places from here on
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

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

# South edge: each channel's ADC group and output slice, 1.008 um apart and
# centred under its partition, the ADC pins right below the partition's own.
# out_valid sits in the channel between partitions 1 and 2.
set die_pitch 1.008
set die_pins  50
foreach channel_index {0 1 2 3} {
  set names [concat adc_clk$channel_index [bus adc_data${channel_index}*] adc_rst_n$channel_index]
  set high  [expr {32 * $channel_index + 31}]
  for {set bit $high} {$bit > $high - 32} {incr bit -1} {
    lappend names "out_data\[$bit\]"
  }
  set start [expr {[lindex $partition_x $channel_index] \
                   + ($partition_width - ($die_pins - 1) * $die_pitch) / 2}]
  place_pin_row $names $start $die_pitch 0
}
place_pin_row out_valid [expr {[lindex $partition_x 2] - $channel / 2}] 0 0

# North edge: test and the AXI write channel to the west, clocks, resets and
# 1PPS at the centre above the trunk, the AXI read channel and scan outputs
# to the east.
set north_pitch 0.384
set west_pins [concat scan_clk test_mode scan_en [bus scan_in*] \
  [bus s_axi_awaddr*] s_axi_awvalid s_axi_awready [bus s_axi_wdata*] \
  [bus s_axi_wstrb*] s_axi_wvalid s_axi_wready [bus s_axi_bresp*] \
  s_axi_bvalid s_axi_bready]
set centre_pins {pps_in core_rst_n core_clk cfg_clk cfg_rst_n}
set east_pins [concat [bus s_axi_araddr*] s_axi_arvalid s_axi_arready \
  [bus s_axi_rdata*] [bus s_axi_rresp*] s_axi_rvalid s_axi_rready [bus scan_out*]]

set centre [expr {$die_width / 2 - 2 * $north_pitch}]
place_pin_row $centre_pins $centre $north_pitch $die_height
place_pin_row $west_pins [expr {$centre - [llength $west_pins] * $north_pitch}] \
  $north_pitch $die_height
place_pin_row $east_pins [expr {$centre + [llength $centre_pins] * $north_pitch}] \
  $north_pitch $die_height

# ------------------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------------------

# Rows end a halo away from every macro, rows in the channels go, and so do
# slivers too narrow for more than a tap.
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 2.16

foreach row [$block getRows] {
  set box [$row getBBox]
  foreach channel_box $channel_boxes {
    lassign $channel_box x_min y_min x_max y_max
    if {[$box xMin] >= $x_min && [$box xMax] <= $x_max && [$box yMin] < $y_max \
        && [$box yMax] > $y_min - round($halo * $dbu)} {
      odb::dbRow_destroy $row
      break
    }
  }
}

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

source $project/flow/scripts/scan_swap.tcl

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

set cell_area 0.0
set row_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP" || [$master isBlock]} continue
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
puts [format "utilization: %.1f um2 of cells in %.1f um2 of rows, %.1f%%" \
  $cell_area $row_area [expr {100 * $cell_area / $row_area}]]

write_db $::env(BUILD)/floorplan.odb
