# ==============================================================================
# cts.tcl : top trunk, leaf trees, SRAM offsets and cfg balance
# ==============================================================================

# Trees
set tree_root_buffer    BUFx16f_ASAP7_75t_L
set tree_buffers        {BUFx12_ASAP7_75t_L}
set cluster_size        24
set cluster_diameter    12

# Trunk
set trunk_buffer        BUFx16f_ASAP7_75t_L
set branch_buffer       BUFx12_ASAP7_75t_L
set pad_buffer          BUFx4_ASAP7_75t_L
set pad_tolerance       6

# The SRAM clock pins run this far ahead of their channel's leaves at SS
# (ps), for the read path's setup and the 50 ps hold of their inputs.
set sram_offset         60

# The partitions' trees are built, so no level floor here
set root_delay_buffer   BUFx4_ASAP7_75t_L
set tree_floors         {}

# Hold repair
set hold_margin         8
set hold_buffer_percent 10

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

namespace eval ::top_tree {
  variable block [ord::get_db_block]
  variable dbu   [$block getDbUnitsPerMicron]
}

proc ::top_tree::add_buffer {name master_name x y input output} {
  variable block
  variable dbu
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

proc ::top_tree::add_net {name} {
  variable block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

# Mean of each pin's early and late arrival of core_clk, per corner (ps)
proc ::top_tree::arrival {pin_name} {
  set pin [get_pins $pin_name]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  set result {}
  dict for {corner seconds} [dict get $found core_clk] {
    dict set result $corner [expr {1e12 * $seconds}]
  }
  return $result
}

proc ::top_tree::mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Mean register arrival of one clock per corner, over the instances listed
proc ::top_tree::register_mean {clock instances} {
  set wanted [dict create]
  foreach name $instances {
    dict set wanted $name 1
  }
  set times [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    if {![dict exists $wanted [[sta::sta_to_db_inst [$pin instance]] getName]]} continue
    dict for {corner seconds} $corners {
      dict lappend times $corner [expr {1e12 * $seconds}]
    }
  }
  dict map {corner values} $times {mean $values}
}

# Mean arrival of core_clk at a net's input pins per corner (ps)
proc ::top_tree::pin_mean {net_name} {
  set times [dict create]
  foreach pin [get_pins -of_objects [get_nets $net_name]] {
    if {[get_property $pin direction] ne "input"} continue
    dict for {corner time} [arrival [get_full_name $pin]] {
      dict lappend times $corner $time
    }
  }
  dict map {corner values} $times {mean $values}
}

# The partition's own mean register latency from its core_clk pin (ps)
proc ::top_tree::partition_latency {corner} {
  set channel [open $::project/build/bbc_channel/views/bbc_channel_$corner.latency]
  set text [read $channel]
  close $channel
  if {![regexp -line {^core_clk\s+([0-9.]+)} $text -> latency]} {
    error "no core_clk latency in the partition's $corner view"
  }
  return $latency
}

# Buffers go in ahead of a feed net's loads until the loads' mean arrival
# at SS reaches the target.
proc ::top_tree::pad {feed target measure label} {
  set count 0
  while {[dict get [{*}$measure] slow] < $target - $::pad_tolerance} {
    insert_buffer -net [get_nets $feed] -buffer_cell $::pad_buffer -buffer_name ${label}_pad
    estimate_parasitics -placement
    incr count
    if {$count > 40} {
      error "$label: 40 pad buffers did not reach [format %.1f $target] ps"
    }
  }
  return $count
}

# ------------------------------------------------------------------------------
# Tree builder
# ------------------------------------------------------------------------------

proc build_clock_trees {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core_net [$block findNet core_clock]

  # Partition clock pins and the trunk's geometry
  set partitions {}
  set pin_x {}
  set trunk_y 0.0
  foreach index {0 1 2 3} {
    set inst [$block findInst u_channel$index]
    lappend partitions $inst
    set box [[$inst findITerm core_clk] getBBox]
    lappend pin_x [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}]
    set trunk_y [expr {max($trunk_y, double([[$inst getBBox] yMax]) / $dbu + 1.4)}]
  }
  set west_x [expr {0.5 * ([lindex $pin_x 0] + [lindex $pin_x 1])}]
  set east_x [expr {0.5 * ([lindex $pin_x 2] + [lindex $pin_x 3])}]
  set root_x [expr {0.5 * ($west_x + $east_x)}]

  # Sinks of the core net: partitions, SRAM clocks and the top's registers.
  # Each register joins the channel whose clock pin is nearest in x.
  set registers {{} {} {} {}}
  set srams     {{} {} {} {}}
  foreach iterm [$core_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getName] eq "bbc_channel"} {
      $iterm disconnect
      continue
    }
    set x [expr {double([lindex [$inst getLocation] 0]) / $dbu}]
    set nearest 0
    foreach index {1 2 3} {
      if {abs($x - [lindex $pin_x $index]) < abs($x - [lindex $pin_x $nearest])} {
        set nearest $index
      }
    }
    $iterm disconnect
    if {[$master isBlock]} {
      lset srams $nearest [concat [lindex $srams $nearest] [list $iterm]]
    } else {
      lset registers $nearest [concat [lindex $registers $nearest] [list $iterm]]
    }
  }

  # Trunk: root, one branch buffer a side, one leaf buffer a partition
  set root_net [::top_tree::add_net core_trunk]
  ::top_tree::add_buffer core_trunk_root $::trunk_buffer $root_x $trunk_y $core_net $root_net
  set side_nets {}
  foreach side {west east} x [list $west_x $east_x] {
    set net [::top_tree::add_net core_trunk_$side]
    ::top_tree::add_buffer core_trunk_$side $::trunk_buffer $x $trunk_y $root_net $net
    lappend side_nets $net $net
  }

  set leaf_nets {}
  set top_registers {}
  foreach index {0 1 2 3} {
    set x        [lindex $pin_x $index]
    set shared   [::top_tree::add_net core_shared$index]
    ::top_tree::add_buffer core_shared$index $::branch_buffer $x $trunk_y [lindex $side_nets $index] $shared
    [[lindex $partitions $index] findITerm core_clk] connect $shared

    # The top's leaves hang on the shared buffer behind a feed net, where
    # the pads go.
    set feed [::top_tree::add_net core_leaf_feed$index]
    set leaf [::top_tree::add_net core_leaf$index]
    ::top_tree::add_buffer core_leaf_feed$index $::pad_buffer $x [expr {$trunk_y + 1.08}] $shared $feed
    ::top_tree::add_buffer core_leaf$index $::tree_root_buffer $x [expr {$trunk_y + 2.16}] $feed $leaf
    foreach iterm [lindex $registers $index] {
      $iterm connect $leaf
      lappend top_registers [[$iterm getInst] getName]
    }
    lappend leaf_nets [$leaf getName]

    # The SRAMs' clock pins take their own feed from the shared buffer
    set feed [::top_tree::add_net sram_feed$index]
    set sram [::top_tree::add_net sram_clock$index]
    ::top_tree::add_buffer sram_feed$index $::pad_buffer $x [expr {$trunk_y + 3.24}] $shared $feed
    ::top_tree::add_buffer sram_clock$index $::branch_buffer $x [expr {$trunk_y + 4.32}] $feed $sram
    foreach iterm [lindex $srams $index] {
      $iterm connect $sram
    }
  }

  detailed_placement

  clock_tree_synthesis \
    -clk_nets                     [concat $leaf_nets cfg_clock] \
    -root_buf                     $::tree_root_buffer \
    -buf_list                     $::tree_buffers \
    -sink_clustering_enable \
    -sink_clustering_size         $::cluster_size \
    -sink_clustering_max_diameter $::cluster_diameter \
    -repair_clock_nets

  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  # ----------------------------------------------------------------------------
  # Balance
  # ----------------------------------------------------------------------------

  # Each channel's top registers meet its partition's registers: the pin's
  # arrival plus the routed partition's own latency.
  set report {}
  foreach index {0 1 2 3} {
    set pin_arrival [::top_tree::arrival u_channel$index/core_clk]
    set target [dict create]
    dict for {corner time} $pin_arrival {
      dict set target $corner [expr {$time + [::top_tree::partition_latency $corner]}]
    }
    set channel_registers [::top_tree::leaf_registers [[ord::get_db_block] findNet core_leaf$index]]
    set measure [list ::top_tree::register_mean core_clk $channel_registers]
    set pads [::top_tree::pad core_leaf_feed$index [dict get $target slow] $measure core_leaf$index]
    dict set report $index [list $pin_arrival $target [{*}$measure] $pads]
  }

  # Each channel's SRAM clock pins run the offset ahead of its top leaves
  dict for {index entry} $report {
    set leaves [lindex $entry 2]
    set target [expr {[dict get $leaves slow] - $::sram_offset}]
    set measure [list ::top_tree::pin_mean sram_clock$index]
    set pads [::top_tree::pad sram_feed$index $target $measure sram_clock$index]
    dict lappend report $index [{*}$measure] $pads
  }

  # cfg_clk's tree meets the mean of the core leaves
  set core_leaves [::top_tree::register_mean core_clk $top_registers]
  set measure [list ::top_tree::register_mean cfg_clk [::top_tree::leaf_registers \
    [[ord::get_db_block] findNet cfg_clock]]]
  set cfg_pads [::top_tree::pad cfg_clock [dict get $core_leaves slow] $measure cfg_clock]
  set cfg_leaves [{*}$measure]

  # Table of the result
  puts [format "%-8s %-5s %8s %11s %8s %5s %8s %8s %5s" \
    channel corner pin partition leaves pads srams offset pads]
  dict for {index entry} $report {
    lassign $entry pin_arrival target leaves pads sram sram_pads
    dict for {corner time} $target {
      puts [format "%-8d %-5s %8.1f %11.1f %8.1f %5d %8.1f %8.1f %5d" $index $corner \
        [dict get $pin_arrival $corner] $time [dict get $leaves $corner] $pads \
        [dict get $sram $corner] [expr {[dict get $leaves $corner] - [dict get $sram $corner]}] $sram_pads]
    }
  }
  dict for {corner time} $core_leaves {
    puts [format "core leaves %-5s %6.1f ps, cfg leaves %6.1f ps (%d pads)" $corner $time \
      [dict get $cfg_leaves $corner] $cfg_pads]
  }
}

# Registers reached from a leaf net through the tree's buffers
proc ::top_tree::leaf_registers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential]} {
          lappend found [$inst getName]
        } elseif {![$master isBlock]} {
          set out [$inst findITerm Y]
          if {$out ne "NULL" && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $found
}
