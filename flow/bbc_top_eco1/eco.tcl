# ==============================================================================
# eco.tcl : one round of ECO 1 on the routed top
# ==============================================================================

# Round 1 reads release 1.0's final database and parasitics and applies the
# edit list (cones.tcl). Later rounds read the round before and its own
# extraction, and repair only the ECO's cones. Every round ends routed.
source $::env(PROJECT)/flow/scripts/read_views.tcl

set round    $::env(ECO_ROUND)
set build    $::env(BUILD)
set previous $::env(PREVIOUS)

read_db $previous/[expr {$round == 1 ? "final.odb" : "eco.odb"}]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDFL* ICG*}
set ::clock_tree_built 1
read_sdc $project/constraints/bbc_top.flow.sdc
source $platform/setRC.tcl

foreach corner $corners {
  read_spef -corner $corner $previous/[expr {$round == 1 ? "final.spef" : "eco.spef"}]
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

# As release 1.0's route stage: the global router's range reaches M8 with
# M8's capacity taken away, and the detailed router stops at M7. The new
# nets lie in the north region, so the channel and margin blockages of the
# route stage, which kept the output bus off the channels, are not set.
set_routing_layers -signal M2-M8 -clock M5-M7
foreach {layer adjustment} {M2 0.40 M3 0.25 M4 0.15 M5 0.15 M6 0.15 M7 0.15 M8 1.00} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------------------
# Starting state
# ------------------------------------------------------------------------------

if {$round == 1} {
  remove_fillers
}

# Each net's pins, with their cells and places, show at the end which nets
# lose their wires.
proc net_pins {} {
  set found [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set pins {}
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      lappend pins [list [$inst getName] [[$pin getMTerm] getName] \
        [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

set pins_before [net_pins]
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# A cell is dead when no output of it reaches a pin
proc dead {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} { return 0 }
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} { return 0 }
    }
  }
  return [expr {$outputs > 0}]
}

# Legalizes the cells named in the dict free with the detailed placer,
# every other placed cell locked where it stands
proc legalize {free} {
  global block
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# ==============================================================================
# Repair of the ECO's cones
# ==============================================================================

# Repair may change the ECO's cells and the nets whose every cell is the
# ECO's, and nothing else. Everything else is held with dont_touch for the
# repair and released after it, and only the ECO's cells move when they are
# legalized. Setup repair aims at setup_margin (ps) of slack, and hold
# repair runs only with with_hold set.
proc repair_cones {eco_cells with_hold setup_margin} {
  global block start_cells
  set held_cells {}
  foreach inst [$block getInsts] {
    if {[dict exists $eco_cells [$inst getName]] || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
  # A net with a pin on a held cell is held too: the resizer cannot put a
  # buffer in front of a held load, and stops (RSZ-3006, run 13's sixth
  # try, on u_axi_regs/_0788_, a release net that the new cones read). So
  # repair works on the nets whose every cell is the ECO's, and resizes the
  # ECO's cells on the others.
  set held_nets {}
  foreach net [$block getNets] {
    if {[$net isDoNotTouch] || [$net isSpecial]} continue
    set held_pin 0
    foreach iterm [$net getITerms] {
      if {![dict exists $eco_cells [[$iterm getInst] getName]]} {
        set held_pin 1
        break
      }
    }
    if {!$held_pin} continue
    $net setDoNotTouch 1
    lappend held_nets $net
  }
  puts "eco: [dict size $eco_cells] cells of the ECO free for repair, [llength $held_cells] cells and [llength $held_nets] nets held"

  # The resizer legalizes with the detailed placer, which needs its grid
  detailed_placement

  # The AXI and 1PPS inputs are timed on scan_clk for hold as well, as the
  # sign-off's shift mode times them (0 to 1 ns at the port).
  set_input_delay {*}[at_mean_arrival scan_clk] -min 0 -add_delay \
    [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid
                s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready pps_in}]

  # Pin swaps, gate clones and buffer removal reconnect the inputs of a
  # gate, which are often held nets here, and the database refuses that
  # (ODB-0372 in run 13's sixth try, on a pin swap of a copied gate that
  # reads u_axi_regs/_0701_); sizing and buffering change only the ECO's
  # own cells and nets.
  repair_design -slew_margin 10
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap -skip_gate_cloning \
    -skip_buffer_removal -verbose
  if {$with_hold} {
    repair_timing -hold -hold_margin 8 -verbose
  }

  foreach inst $held_cells {
    $inst setDoNotTouch 0
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }

  # The repair's own buffers move too
  set free $eco_cells
  foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
      dict set free [$inst getName] 1
    }
  }
  legalize $free
  global_connect
}

# ==============================================================================
# Round 1: the edit list
# ==============================================================================

if {$round == 1} {
  source $::env(CONES)

  set new_nets [dict create]
  proc eco_net {name} {
    global block new_nets
    if {![dict exists $new_nets $name]} {
      dict set new_nets $name [odb::dbNet_create $block $name]
    }
    dict get $new_nets $name
  }

  # A reference names a net of the cones or a pin of the database
  proc reference_net {reference} {
    global block
    lassign [split $reference :] kind path
    switch $kind {
      net {
        return [eco_net $path]
      }
      match {
        # A port's net keeps its brackets unescaped
        foreach name [split [string range $reference 6 end] |] {
          foreach form [list $name [string map {\\[ [ \\] ]} $name]] {
            set net [$block findNet $form]
            if {$net ne "NULL"} {
              return $net
            }
          }
        }
        error "eco: none of the release's nets [string range $reference 6 end] is in the database"
      }
      port {
        # The release reads each input port through a chain of buffers
        # (hold buffers, then the port's input buffer). A new load goes
        # where the release's own loads are, at the chain's end: on the
        # port's net itself it met the port with no buffer between (the
        # sign-off's port_buffers, 12 ports in the ninth try) and missed
        # the hold buffers (s_axi_wdata[9] to the new integration_length[9],
        # -42.4 ps of hold at SS in func mode).
        set port [$block findBTerm $path]
        if {$port eq "NULL"} { error "eco: no port $path" }
        set net [$port getNet]
        while {1} {
          set loads [lmap iterm [$net getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : [continue]}
          }]
          if {[llength $loads] != 1} break
          set inst [[lindex $loads 0] getInst]
          if {![string match BUF* [[$inst getMaster] getName]]} break
          set net [[$inst findITerm Y] getNet]
        }
        if {[llength [$net getBTerms]]} { error "eco: port $path reaches no buffer" }
        return $net
      }
      reg - macro {
        set split [string last / $path]
        set inst_name [string range $path 0 [expr {$split - 1}]]
        set pin_name  [string range $path [expr {$split + 1}] end]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { error "eco: no instance $inst_name" }
        set iterm [$inst findITerm $pin_name]
        if {[$iterm getNet] eq "NULL"} {
          $iterm connect [eco_net "eco1_[regsub -all {[^A-Za-z0-9_]} $path _]"]
        }
        return [$iterm getNet]
      }
    }
    error "eco: reference $reference not understood"
  }

  # ----------------------------------------------------------------------------
  # New registers
  # ----------------------------------------------------------------------------

  # Scan twins of the synthesized flops, as the release's scan swap made
  set new_cells {}
  set is_new [dict create]
  set new_registers {}
  foreach {name master d_reference clock_source} $eco_registers_added {
    regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> size flavour
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$flavour] $name]
    [$flop findITerm QN] connect [eco_net "eco1_[regsub -all {[^A-Za-z0-9_]} $name _]_qn"]
    lappend new_cells $flop
    dict set is_new $flop 1
    lappend new_registers $flop $d_reference $clock_source
  }

  # ----------------------------------------------------------------------------
  # Gates of the new cones
  # ----------------------------------------------------------------------------

  foreach {name master pins} $eco_gates {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { error "eco: no cell $master" }
    set inst [odb::dbInst_create $block $cell $name]
    foreach {pin reference} $pins {
      [$inst findITerm $pin] connect [reference_net $reference]
    }
    lappend new_cells $inst
    dict set is_new $inst 1
  }

  foreach {flop d_reference clock_source} $new_registers {
    [$flop findITerm D] connect [reference_net $d_reference]
  }

  # ----------------------------------------------------------------------------
  # Changed registers and dead logic
  # ----------------------------------------------------------------------------

  set old_d_nets {}
  foreach {name d_reference} $eco_registers_changed {
    set flop [$block findInst $name]
    if {$flop eq "NULL"} { error "eco: no register $name" }
    set d [$flop findITerm D]
    lappend old_d_nets [[$d getNet] getName]
    $d disconnect
    $d connect [reference_net $d_reference]
  }

  # From the old D nets back, every cell left without a load goes. The
  # queue holds names, as a net can be queued twice and destroyed between.
  set removed_cells {}
  set queue $old_d_nets
  while {[llength $queue]} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads} continue
    if {$driver ne "" && ![[$driver getMaster] isBlock]
        && ![regexp {^(SDF|DFF|ICG|DHL|DLL)} [[$driver getMaster] getName]] && [dead $driver]} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend queue [[$iterm getNet] getName]
        }
      }
      lappend removed_cells [$driver getName]
      odb::dbInst_destroy $driver
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
  puts "eco: [llength $new_cells] cells added ([expr {[llength $eco_gates] / 3}] gates, [expr {[llength $new_registers] / 3}] registers), [llength $removed_cells] dead cells removed"

  # ----------------------------------------------------------------------------
  # Placement of the new cells
  # ----------------------------------------------------------------------------

  # Each new cell starts at the mean place of the placed cells that share a
  # net with it, in passes until every new cell has a place, so that cells
  # between new cells follow their neighbours. Nets of more than 24 pins
  # (resets, enables, decoded selects) count only for a cell that has no
  # other neighbour.
  set location [dict create]
  foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
      dict set location $inst [$inst getLocation]
    }
  }
  set net_weight [dict create]
  proc mean_place {inst fanout_limit} {
    global location net_weight
    set xs 0.0
    set ys 0.0
    set count 0.0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[llength [$net getITerms]] > $fanout_limit} continue
      set weight [expr {[dict exists $net_weight $net] ? [dict get $net_weight $net] : 1.0}]
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || ![dict exists $location $neighbour]} continue
        lassign [dict get $location $neighbour] x y
        set xs [expr {$xs + $weight * $x}]
        set ys [expr {$ys + $weight * $y}]
        set count [expr {$count + $weight}]
      }
    }
    if {$count == 0} { return "" }
    list [expr {int($xs / $count)}] [expr {int($ys / $count)}]
  }
  for {set pass 1} {$pass <= 40} {incr pass} {
    set missing 0
    foreach inst $new_cells {
      set place [mean_place $inst 24]
      if {$place eq "" && ![dict exists $location $inst]} {
        set place [mean_place $inst 100000]
      }
      if {$place eq ""} {
        incr missing
      } else {
        dict set location $inst $place
      }
    }
    if {!$missing && $pass >= 6} break
  }

  # A cell's mean place counts each neighbour alike, so a gate on a
  # critical path stands between that path and its other inputs: in the
  # seventh try, the AOI211 after u_axi_regs/_3708_ on the worst path to
  # s_axi_rdata[13] stood 31 um east of it, pulled by a loop gain of
  # channel 3 on its other input, and the path ran back west through the
  # next gate. So the mean places are timed once (placement parasitics,
  # at SS, the new cells unlegalized at their mean places) and the passes
  # run again with each net weighted by its driver's setup slack: 1 at
  # 300 ps and more, rising to 9 at 0 ps and below. 300 ps covers the
  # gap of about 150 ps between these estimates and extraction.
  foreach inst $new_cells {
    $inst setLocation {*}[dict get $location $inst]
    $inst setPlacementStatus PLACED
  }
  estimate_parasitics -placement
  set weighted 0
  foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $net_weight $net]} continue
      set slack ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set slack [get_property [sta::find_pin "[[$other getInst] getName]/[[$other getMTerm] getName]"] slack_max]
        }
      }
      if {$slack eq "" || $slack eq "INF" || $slack >= 300} continue
      dict set net_weight $net [expr {1.0 + 8.0 * min(1.0, (300.0 - $slack) / 300.0)}]
      incr weighted
    }
  }
  for {set pass 1} {$pass <= 20} {incr pass} {
    foreach inst $new_cells {
      set place [mean_place $inst 24]
      if {$place eq ""} {
        set place [mean_place $inst 100000]
      }
      if {$place ne ""} {
        dict set location $inst $place
      }
    }
  }
  puts "eco: $weighted nets of the new cells weighted by setup slack for their places"
  set north [[[$block findInst u_channel0] getBBox] yMax]
  foreach inst $new_cells {
    if {![dict exists $location $inst]} {
      error "eco: [$inst getName] shares no net with a placed cell"
    }
  }

  # The north region is about 60 to 70% full of the release's cells (by
  # row area), and the mean places above fall on a few bins, which then
  # run to 86%. So each new cell goes to the nearest 5 um bin, within 10 um
  # of its mean place, whose cells, the new ones with their padding
  # included, stay at or under 75% of its row area; where no bin that near
  # has room, to the least full of them, and where none lies that near (a
  # mean place off the north region's rows), to the nearest bin. A trial
  # that spread them further, at 70% without a reach, carried the cones'
  # nets past the SRAMs, and its global route did not end in 25 minutes.
  # The cells are taken in order of distance from their common centre, so
  # that they keep their order outwards, and each bin spreads its cells
  # over its area by a Halton sequence for the legalizer to start from.
  set bin_size [expr {5 * $dbu}]
  set fill_limit 0.75
  set reach [expr {10 * $dbu}]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

  # Area of a box that falls on each bin, added to an array
  proc add_area {name box} {
    upvar $name areas
    global bin_size
    lassign $box x0 y0 x1 y1
    for {set bx [expr {$x0 / $bin_size}]} {$bx * $bin_size < $x1} {incr bx} {
      for {set by [expr {$y0 / $bin_size}]} {$by * $bin_size < $y1} {incr by} {
        set dx [expr {min($x1, ($bx + 1) * $bin_size) - max($x0, $bx * $bin_size)}]
        set dy [expr {min($y1, ($by + 1) * $bin_size) - max($y0, $by * $bin_size)}]
        if {$dx <= 0 || $dy <= 0} continue
        if {![info exists areas($bx,$by)]} { set areas($bx,$by) 0.0 }
        set areas($bx,$by) [expr {$areas($bx,$by) + double($dx) * $dy}]
      }
    }
  }
  array set row_area {}
  array set used_area {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    add_area row_area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach inst [$block getInsts] {
    if {[dict exists $is_new $inst] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    add_area used_area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set bins {}
  foreach key [lsort -dictionary [array names row_area]] {
    lassign [split $key ,] bx by
    if {($by + 0.5) * $bin_size < $north} continue
    if {$row_area($key) < 0.5 * $bin_size * $bin_size} continue
    if {![info exists used_area($key)]} { set used_area($key) 0.0 }
    lappend bins [list $bx $by]
  }

  set centre_x 0
  set centre_y 0
  foreach inst $new_cells {
    lassign [dict get $location $inst] x y
    incr centre_x $x
    incr centre_y $y
  }
  set centre_x [expr {$centre_x / [llength $new_cells]}]
  set centre_y [expr {$centre_y / [llength $new_cells]}]
  set order {}
  foreach inst $new_cells {
    lassign [dict get $location $inst] x y
    lappend order [list [expr {hypot($x - $centre_x, $y - $centre_y)}] [$inst getName] $inst]
  }

  proc halton {index base} {
    set result 0.0
    set fraction [expr {1.0 / $base}]
    while {$index > 0} {
      set result [expr {$result + $fraction * ($index % $base)}]
      set index [expr {$index / $base}]
      set fraction [expr {$fraction / $base}]
    }
    return $result
  }

  array set bin_cells {}
  set moved_far 0
  set over_limit 0
  set displacement 0.0
  foreach entry [lsort -real -index 0 [lsort -index 1 $order]] {
    set inst [lindex $entry 2]
    lassign [dict get $location $inst] x y
    set box [$inst getBBox]
    set area [expr {double([$box getDX] + 2 * $site_width) * [$box getDY]}]
    set best ""
    set emptiest ""
    set nearest ""
    foreach candidate $bins {
      lassign $candidate bx by
      set key $bx,$by
      set distance [expr {hypot(($bx + 0.5) * $bin_size - $x, ($by + 0.5) * $bin_size - $y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $key
        set nearest_distance $distance
      }
      if {$distance > $reach} continue
      set fill [expr {($used_area($key) + $area) / $row_area($key)}]
      if {$emptiest eq "" || $fill < $emptiest_fill} {
        set emptiest $key
        set emptiest_fill $fill
      }
      if {$fill > $fill_limit} continue
      if {$best eq "" || $distance < $best_distance} {
        set best $key
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      set best $emptiest
      incr over_limit
    }
    if {$best eq ""} {
      set best $nearest
    }
    set used_area($best) [expr {$used_area($best) + $area}]
    if {![info exists bin_cells($best)]} { set bin_cells($best) 0 }
    incr bin_cells($best)
    lassign [split $best ,] bx by
    set index $bin_cells($best)
    set new_x [expr {int(($bx + [halton $index 2]) * $bin_size)}]
    set new_y [expr {int(($by + [halton $index 3]) * $bin_size)}]
    set distance [expr {hypot($new_x - $x, $new_y - $y) / $dbu}]
    set displacement [expr {$displacement + $distance}]
    if {$distance > 10} { incr moved_far }
    $inst setLocation $new_x $new_y
    $inst setPlacementStatus PLACED
  }
  set fullest 0.0
  foreach key [array names bin_cells] {
    set fullest [expr {max($fullest, $used_area($key) / $row_area($key))}]
  }
  puts [format "eco: new cells spread over %d bins of 5 um, the fullest at %.1f%% with padding (%d cells over %.0f%%); %.1f um from the mean place on average, %d cells more than 10 um" \
    [array size bin_cells] [expr {100 * $fullest}] $over_limit [expr {100 * $fill_limit}] \
    [expr {$displacement / [llength $new_cells]}] $moved_far]

  # Only the new cells move when they are legalized, each with a site free
  # on either side for its pins' access, as they land among placed cells.
  set_placement_padding -instances [get_cells [lmap inst $new_cells {$inst getName}]] -left 1 -right 1
  set free [dict create]
  foreach inst $new_cells {
    dict set free [$inst getName] 1
  }
  legalize $free
  set south_of_north 0
  foreach inst $new_cells {
    if {[lindex [$inst getLocation] 1] < $north} {
      incr south_of_north
    }
  }
  puts "eco: new cells placed, $south_of_north of them south of the north region's edge"

  # The fill of the bins that took new cells, as legalized
  array unset used_area
  array set used_area {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    add_area used_area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set fills {}
  foreach key [array names bin_cells] {
    lappend fills [expr {100 * $used_area($key) / $row_area($key)}]
  }
  set fills [lsort -real -decreasing $fills]
  puts [format "eco: legalized fill of those bins without padding: highest %.1f%%, median %.1f%%" \
    [lindex $fills 0] [lindex $fills [expr {[llength $fills] / 2}]]]

  # ----------------------------------------------------------------------------
  # Clock and scan of the new registers
  # ----------------------------------------------------------------------------

  # The cell that a flop's clock comes from, up through the tree's buffers
  proc clock_source {flop} {
    set net [[$flop findITerm CLK] getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
      }
      if {$driver eq ""} { return "" }
      set inst [$driver getInst]
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        return "[$inst getName]/[[$driver getMTerm] getName]"
      }
      set net [[$inst findITerm A] getNet]
    }
    return ""
  }

  set chain_of [dict create]
  set chain_lines {}
  set channel [open $previous/scan_chains.txt]
  foreach line [split [string trim [read $channel]] "\n"] {
    lassign $line chain name
    dict set chain_of $name $chain
    lappend chain_lines [list $chain $name]
  }
  close $channel

  # Each new register takes the clock leaf of the nearest flop on its clock
  # source and enters that flop's chain just ahead of it. Synchronizer
  # stages are passed over, so that a first stage still feeds only its
  # second stage, as the release's stitch kept them.
  set sinks [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]] && ![dict exists $is_new $inst]} {
      dict lappend sinks [clock_source $inst] $inst
    }
  }
  set record {}
  foreach {flop d_reference source} $new_registers {
    lassign [$flop getLocation] x y
    set nearest ""
    set best 0
    foreach candidate [dict get $sinks $source] {
      if {![dict exists $chain_of [$candidate getName]]} continue
      if {[string match *stage* [$candidate getName]]} continue
      lassign [$candidate getLocation] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $candidate
        set best $distance
      }
    }
    if {$nearest eq ""} { error "eco: no chained flop on $source for [$flop getName]" }

    set leaf [[$nearest findITerm CLK] getNet]
    [$flop findITerm CLK] connect $leaf
    [$flop findITerm SE] connect [[$nearest findITerm SE] getNet]
    set scan_in [$nearest findITerm SI]
    [$flop findITerm SI] connect [$scan_in getNet]
    $scan_in disconnect
    $scan_in connect [[$flop findITerm QN] getNet]

    set chain [dict get $chain_of [$nearest getName]]
    set index [lsearch -exact -index 1 $chain_lines [$nearest getName]]
    set chain_lines [linsert $chain_lines $index [list $chain [$flop getName]]]
    dict set chain_of [$flop getName] $chain
    lappend record [format "%-50s chain %s ahead of %s, clock leaf %s (%d sinks), %.1f um away" \
      [$flop getName] $chain [$nearest getName] [$leaf getName] [llength [$leaf getITerms]] \
      [expr {double($best) / $dbu}]]
  }
  puts [join $record "\n"]

  set channel [open $build/scan_chains.txt w]
  foreach entry $chain_lines {
    puts $channel [join $entry " "]
  }
  close $channel

  set channel [open $build/edits.txt w]
  puts $channel "# cells added\n[join [lmap inst $new_cells {$inst getName}] \n]"
  puts $channel "# cells removed\n[join $removed_cells \n]"
  puts $channel "# new registers\n[join $record \n]"
  close $channel

  # With ECO_LOGIC_ONLY set, the edited and placed database is written
  # unrouted, for the logic checks (equivalence, frozen cells) ahead of the
  # rounds.
  if {[info exists ::env(ECO_LOGIC_ONLY)]} {
    write_db $build/final.odb
    exit
  }

  # The copied cones come from synthesis, before any buffering, so a decode
  # net drives all of its loads from one small gate: round 1 of run 13's
  # sixth try, routed without this, showed 277 electrical violators and
  # -523.1 ps of setup slack at SS on its own extraction. So they are
  # repaired here, on placement parasitics and before routing, as release
  # 1.0's flow buffered its netlist after placement.
  #
  # A net of the release that the new cones read keeps its driver and its
  # own loads, and the new loads move to a buffer of the ECO's on it: the
  # repair holds every net with a release cell on it, and in the sixth
  # try's round 1 the decode net u_axi_regs/_3081_ drove 55 loads (81 fF,
  # 830 ps of slew at SS) from an OAI21x1 on the worst path. Clock, scan
  # enable and scan input pins stay where they are.
  #
  # A net with fewer than four new loads keeps them: the buffer stands at
  # the loads' mean place, so the release driver's wire to it is as long as
  # to the loads themselves, and the buffer saves only their input pins
  # (under 1 fF each) for a stage of its own. In the seventh try, 202 of
  # its 281 buffers had one load, and on the worst path such a buffer took
  # 46.5 ps of the 138.3 ps that setup missed by at SS.
  set eco_cells [dict create]
  foreach inst $new_cells {
    dict set eco_cells [$inst getName] 1
  }
  set split_buffers {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set driver ""
    set eco_loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[dict exists $is_new [$iterm getInst]]
                && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
        lappend eco_loads $iterm
      }
    }
    if {[llength $eco_loads] < 4 || ($driver ne "" && [dict exists $is_new $driver])} continue
    set name "eco1_split_[llength $split_buffers]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
    set branch [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    set xs 0
    set ys 0
    foreach iterm $eco_loads {
      $iterm disconnect
      $iterm connect $branch
      lassign [[$iterm getInst] getLocation] x y
      incr xs $x
      incr ys $y
    }
    $buffer setLocation [expr {$xs / [llength $eco_loads]}] [expr {$ys / [llength $eco_loads]}]
    $buffer setPlacementStatus PLACED
    dict set eco_cells $name 1
    lappend split_buffers $buffer
  }
  legalize $eco_cells
  puts "eco: [llength $split_buffers] release nets read by the new cones get a buffer of the ECO's for their new loads"

  # Placement estimates read too well here: the seventh try's worst path
  # (s_axi_araddr[11] to s_axi_rdata[13]) read +16.9 ps on them before
  # routing and -138.3 ps on its own extraction, 82 ps of it in the
  # release's decode nets ahead of the new cones and 73 ps in the new
  # cones' wires, which routed about 1.4 times as long as estimated. The
  # round's setup margin of 150 ps covers that gap. (Reading the release's
  # parasitics back after the estimate does not mix the two: read_spef
  # drops the estimate of every net, and the new nets were left with their
  # pin loads alone.)
  #
  # Hold waits for the rounds on extraction: on placement parasitics the
  # release's own routed paths show hold misses that are not there (a
  # trial found -72.8 ps on u_channel0/test_mode), and they are held.
  estimate_parasitics -placement
  repair_cones $eco_cells 0 150
  set channel [open $build/edits.txt a]
  foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] && ![dict exists $is_new $inst]} {
      puts $channel "# cells added\n[$inst getName]"
    }
  }
  close $channel
  global_connect
}

# ==============================================================================
# Later rounds: repair of the ECO's cones
# ==============================================================================

# The ECO's cells are those that earlier rounds added, and each round
# repairs them on the extraction of the round before.
if {$round > 1} {
  file copy -force $previous/scan_chains.txt $build/scan_chains.txt
  file copy -force $previous/edits.txt $build/edits.txt
  set channel [open $build/edits.txt]
  set section ""
  set eco_cells [dict create]
  foreach line [split [read $channel] "\n"] {
    if {[string match "# *" $line]} {
      set section $line
    } elseif {$section eq "# cells added" && $line ne ""} {
      dict set eco_cells $line 1
    }
  }
  close $channel

  # A release net whose new loads lie far from its driver makes the
  # release cell drive the long wire: in the ninth try's round 1,
  # gen_channel[0].u_irr_loop/_2647_ (INVx1) drove gain[10] 97 um east to a
  # copied read-mux gate, 19.7 fF, 344.4 ps of slew at SS against the
  # 320 ps limit, and the repair holds every net with a release pin. So a
  # net driven by a cell that is not the ECO's, with a load of the ECO's
  # (clock, scan enable and scan input pins aside) more than 30 um from the
  # driver pin, hands those far loads to a BUFx4 of the ECO's that stands
  # by the driver; the long wire is then the ECO's, free for repair.
  set far_buffers {}
  set reach_far [expr {30 * $dbu}]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set driver ""
    set far_loads {}
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[dict exists $eco_cells [[$iterm getInst] getName]]
                && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [dict exists $eco_cells [[$driver getInst] getName]]} continue
    set box [$driver getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $dx) + abs($y - $dy) > $reach_far} {
        lappend far_loads $iterm
      }
    }
    if {![llength $far_loads]} continue
    set name "eco1_round${round}_far_[llength $far_buffers]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] $name]
    set branch [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    foreach iterm $far_loads {
      $iterm disconnect
      $iterm connect $branch
    }
    $buffer setLocation $dx $dy
    $buffer setPlacementStatus PLACED
    dict set eco_cells $name 1
    lappend far_buffers $name
  }
  legalize $eco_cells
  puts "eco: [llength $far_buffers] release nets with loads of the ECO's more than 30 um from their driver get a buffer by the driver"

  # Each round's legalization and route move the repaired cells' wires a
  # little; 10 ps of setup margin leaves room for that.
  repair_cones $eco_cells 1 10

  # Repair buffers join the ECO's cells for the next round
  set channel [open $build/edits.txt a]
  foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
      puts $channel "# cells added\n[$inst getName]"
    }
  }
  close $channel
}

check_placement -verbose

# ------------------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------------------

set moved 0
dict for {name cell} $start_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getLocation] ne [lindex $cell 1]} {
    incr moved
  }
}

# Nets whose pins the router found without access point in the round
# before lose their wires from the start, as a new session meets them again.
# Round 1 starts from flow/bbc_top_eco1/access_nets.txt, the nets that met
# DRT-1231 in run 13's tries, each in the third iteration of a detailed
# route that then had to start over: gen_channel[3].u_hist/_0363_ (second
# and fifth tries, on valid_bits1[51]/D) and net3068 (tenth try, the scan
# enable of gen_channel[2].u_irr_loop/phase[9]).
set access_nets {}
set access_file [expr {$round == 1 ? "$project/flow/bbc_top_eco1/access_nets.txt"
                                   : "$previous/access_nets.txt"}]
if {[file exists $access_file]} {
  set channel [open $access_file]
  set access_nets [split [string trim [read $channel]] "\n"]
  close $channel
}

# A new, moved or resized cell can stand on the wires of nets that it does
# not touch (an M1 landing or a V1 over its pins); in run 13's first try
# the router left 490 markers of that kind standing through its last
# iterations. So the router's own rule check runs over those cells' area
# first, and every net of the release that it names there loses its wires
# and is routed again with the changed nets.
# A buffer that a later round stands by a far driver gets a box of its
# own, so that the check does not span the region between.
set placed_box {}
set own_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]
      && [dict get $start_cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[string match "eco1_round*_far_*" $name]} {
    lappend own_boxes $corners
  } elseif {![llength $placed_box]} {
    set placed_box $corners
  } else {
    lassign $placed_box x0 y0 x1 y1
    set placed_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
}
# The detailed router takes its layer range once, when its first command
# loads the design, and the rule check is that command here: loaded under
# the global router's range, it routed 71 nets on M8 in the ninth try's
# round 1 (the sign-off's top_layer). So the range is M7 for the check and
# the route, and M8 (without capacity) for the global route between.
set_routing_layers -signal M2-M7 -clock M5-M7
set conflict_nets {}
set marker_count 0
foreach box [concat [list $placed_box] $own_boxes] {
  if {![llength $box]} continue
  lassign $box x0 y0 x1 y1
  set margin $dbu
  drt::check_drc -output_file $build/logs/placed_drc.rpt \
    -box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  set channel [open $build/logs/placed_drc.rpt]
  set markers [read $channel]
  close $channel
  incr marker_count [regexp -all {violation type} $markers]
  foreach {match name} [regexp -all -inline {net:(\S+)} $markers] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\[ [ \\] ]} $name]]
    }
    if {$net eq "NULL"} {
      error "eco: the rule check names net $name, which is not in the database"
    }
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    lappend conflict_nets [$net getName]
  }
}
set conflict_nets [lsort -unique $conflict_nets]
puts "eco: the rule check over the placed cells' area finds $marker_count markers; [llength $conflict_nets] nets with wires named in them lose their wires"

set rerouted {}
dict for {name pins} [net_pins] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins
      && $name ni $access_nets && $name ni $conflict_nets} continue
  lappend rerouted $name
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: round $round, [llength $rerouted] nets to route, $moved cells of the start moved"

set_routing_layers -signal M2-M8 -clock M5-M7
global_route -end_incremental -verbose

# The detailed router stops at M7. In a new session it can find no access
# point on some untouched pins while their own wires stand (DRT-1231), and
# it can leave markers that it does not clear; the nets named in either lose
# their wires and the router runs again, as in release 1.0's ECO.
set_routing_layers -signal M2-M7 -clock M5-M7
set report $build/logs/eco_drc.rpt
set routed 0
for {set attempt 1} {$attempt <= 4} {incr attempt} {
  # The router reads the markers that the database holds, its own from an
  # attempt before and the rule check's, and keeps them: in run 13's fifth
  # try 321 markers of an attempt that stopped on DRT-1231 stood through
  # two more attempts, unchanged, while the nets under them were routed
  # again. Each attempt starts with none.
  set stale 0
  foreach category [$block getMarkerCategories] {
    incr stale [$category getMarkerCount]
    odb::dbMarkerCategory_destroy $category
  }
  puts "eco: detailed route, attempt $attempt, $stale markers of the database cleared"
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $report -droute_end_iter 16 -verbose 1}]
  set messages [utl::teeStringEnd]
  if {!$failed && [drt::detailed_route_num_drvs] == 0} {
    set routed 1
    break
  }
  set nets {}
  foreach {line inst_name pin_name} \
      [regexp -all -inline {Pin (\S+)/(\S+) does not have access point} $messages] {
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    lappend nets $net
    lappend access_nets [$net getName]
  }
  if {!$failed} {
    set channel [open $report]
    foreach {match name} [regexp -all -inline {net:(\S+)} [read $channel]] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets $net
      }
    }
    close $channel
  }
  if {![llength $nets]} {
    write_db $build/eco_failed.odb
    error "eco: detailed route failed; the database is written as eco_failed.odb"
  }
  foreach net [lsort -unique $nets] {
    puts "eco: [$net getName] loses its wires"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
if {!$routed} {
  write_db $build/eco_failed.odb
  error "eco: detailed route left [drt::detailed_route_num_drvs] violations; the database is written as eco_failed.odb"
}

set channel [open $build/access_nets.txt w]
puts $channel [join [lsort -unique $access_nets] "\n"]
close $channel

write_db $build/eco.odb
