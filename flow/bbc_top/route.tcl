# ==============================================================================
# route.tcl : top routing layers and bars
# ==============================================================================

# Layers: the partitions block M1 to M6 whole, so the top crosses them on M7.
# The top routes to M7; M8 and above belong to the chip.
#
# With M7 as the global router's top layer, the router took M7 over the
# partitions as blocked: in run 10's global route every M7 gcell over a
# partition read its full capacity in use (9 of 9) with no net there, the
# resources table gave M7 439,726 original resources, and the nets from
# the north region to the port strip went down the channels, with M6 runs
# of up to 40 um at each end (u_packer/_0964_/A, 352 ps of slew at SS in
# run 10b). With M8 in the router's range the same table gave M7 734,618,
# the gcells over the partitions 6 of 9, and that net a straight M7 guide
# over its own partition. So the router takes a block's next layer up as
# blocked when that layer is the top of its range, and with M8 in the range
# as a layer with no capacity (run 11's trial: no guide on M8, M7 as with
# M8 free) it does not. The global router's range therefore reaches M8,
# whose capacity is taken away whole, and the detailed router's stops at M7.
set signal_layers     M2-M8
set clock_layers      M5-M7
set detailed_top_layer M7

# Global route capacity held back on each layer for pin access and vias
set layer_adjustments {
  M2  0.40
  M3  0.25
  M4  0.15
  M5  0.15
  M6  0.15
  M7  0.15
  M8  1.00
}

# With the port strip kept for port registers, the placed top routed
# globally without overflow in four extra rounds (run 09).
set global_route_options {-congestion_iterations 50}

# The nets between the north region and the port strip (the output bus,
# scan_clk's branch to the ADC muxes and a few more, 130 in all) went down
# the channels and the partitions' free edges on M3 and M5 in run 09, where
# no buffer can stand: 128 um of M3 at about 31 ohm/um beside the bus's own
# neighbours gave 34 pins 320 to 525 ps of slew at SS, which no driver size
# mends (a BUFx16f left 406 ps). The plan draws each channel's slice of the
# bus straight down over its own partition on M7. So the channels and the
# partitions' free edges lose their vertical capacity (M3, M5 and M7) at
# global route; the adjustment reaches 1.7 um into the partitions, as a
# region 1.08 um in left the gcells across the edge untouched. It misses
# the die's first and last gcell columns, so the route stage also puts M3,
# M5 and M7 obstructions in the die's margins beside the partitions for its
# global route, and takes them out again after it (the hook below), so that
# none reaches the final database. With M3 and M5 alone taken away, and M7
# blocked over the partitions (above), run 10 took all 130 nets down the
# channels on M7. On run 10's tree with M8 in the range and M7 taken away
# as well, 128 of the 130 nets took M7 over the partition whose column
# holds their driver and load, the net of u_packer/_0964_/A among them with
# under 2 um of M6 at its ends; the other two (scan_clk's feed from the
# channel between partitions 2 and 3, and one bus net) cross over the
# neighbouring partition. With M7 left in the channels, 20 of them still
# went down a channel, with M6 runs of 9 to 22 um at the ends.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set edges [list 0.0]
foreach index {0 1 2 3} {
  set box [[$block findInst u_channel$index] getBBox]
  lappend edges [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]
  set low  [expr {double([$box yMin]) / $dbu + 2.0}]
  set high [expr {double([$box yMax]) / $dbu - 2.0}]
}
set die  [$block getDieArea]
set core [$block getCoreArea]
set die_east [expr {double([$die xMax]) / $dbu}]
lappend edges $die_east
foreach {west east} $edges {
  set box [list [expr {max(0.0, $west - 1.7)}] $low [expr {min($die_east - 0.01, $east + 1.7)}] $high]
  foreach layer {M3 M5 M7} {
    set_global_routing_region_adjustment $box -layer $layer -adjustment 1.0
  }
}

# The margins' obstructions stand for each stage's global route and go
# before its detailed route (the hook below). Run 10's ECO at first had
# none, and rerouted one of the bus's nets on M3 down the die's east margin
# (450 ps of slew at SS).
set ::margin_obstructions {}
set ::routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set ::routed 1
    break
  }
}
foreach {x_min x_max} [list [$die xMin] [$core xMin] [$core xMax] [$die xMax]] {
  foreach layer {M3 M5 M7} {
    lappend ::margin_obstructions [odb::dbObstruction_create $block \
      [[ord::get_db_tech] findLayer $layer] $x_min [expr {round($low * $dbu)}] \
      $x_max [expr {round($high * $dbu)}]]
  }
}

# A full global route (the route stage's) and the ECO's closing
# incremental one are followed by taking the margins' obstructions out. In
# the ECO (a routed database), the first incremental global route of a
# session is followed by the ECO's own steps (eco_steps.tcl), which only the
# ECO stage reads. The stage scripts are shared with the partition, so the
# steps hang on the global_route command here.
proc after_global_route {args} {
  if {"-start_incremental" ni $args} {
    foreach obstruction $::margin_obstructions {
      odb::dbObstruction_destroy $obstruction
    }
    set ::margin_obstructions {}
    return
  }
  if {!$::routed || [info exists ::eco_steps_done]} return
  set ::eco_steps_done 1
  eco_steps
}

if {$::routed} {
  source $::env(PROJECT)/flow/bbc_top/eco_steps.tcl
}

if {[info commands ::top_route_global_route] eq ""} {
  rename global_route ::top_route_global_route
  proc global_route {args} {
    # The ECO's incremental global route keeps M8 empty too.
    set_global_routing_layer_adjustment M8 1.0
    ::top_route_global_route {*}$args
    after_global_route {*}$args
  }
}

# The detailed router stops at M7, the top's last layer. It takes its
# layers from set_routing_layers (its own -top_routing_layer stops with
# DRT-0510 as deprecated), so the signal range is narrowed to M7 ahead of it.
if {[info commands ::top_route_detailed_route] eq ""} {
  rename detailed_route ::top_route_detailed_route
  proc detailed_route {args} {
    set_routing_layers -signal [lindex [split $::signal_layers -] 0]-$::detailed_top_layer \
      -clock $::clock_layers
    ::top_route_detailed_route {*}$args
  }
}

# Hold at global route reads 4 to 6 ps better than after extraction, so
# repair there keeps a wider margin than the ECO (eco_steps.tcl). The bars
# gate detailed route (ps).
set route_hold_margin 15
set setup_bar         -20
set hold_bar          0
