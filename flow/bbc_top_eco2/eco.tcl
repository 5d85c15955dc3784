# ==============================================================================
# eco.tcl : one round of ECO 2 on the routed top
# ==============================================================================

# Round 1 reads release 1.1's final database and parasitics and makes the
# edits by hand; later rounds read the round before and its own extraction,
# and repair only the ECO's cells. Every round ends routed. The procedures
# for legalizing, repairing and routing follow ECO 1's round script
# (flow/bbc_top_eco1/eco.tcl), which stays as release 1.1 ran it.
#
# The edits, against the patched RTL that eco2.mk synthesizes:
#
#   1. The two flops of each reset synchronizer (u_core_reset_sync,
#      u_cfg_reset_sync) and the core reset register (core_reset_n) become
#      DFFASRHQNx1 with RESETN on their reset pin's net and SETN tied high,
#      in place of their scan flops, on the same clock, D and QN nets. The
#      kit's scan flops have no asynchronous clear, so the five leave the
#      scan chains: each chain is closed over them, through two new
#      buffers where the next in the chain is a flop.
#   2. Every load of axi_regs' write_ready, other than the AXI ready ports
#      and the scan chain, reads write_fire = write_ready & AWVALID & WVALID
#      instead. In the patched RTL write_ready keeps its own next state and
#      every other register's next state is the old one with write_fire in
#      place of write_ready; write_ready's own next state, rst_n &
#      !write_ready & !busy & !bvalid & AWVALID & WVALID, is the same
#      function of write_fire, so the moved loads are the whole patch. The
#      sign-off's equivalence check proves the result against the
#      synthesized patched RTL.
source $::env(PROJECT)/flow/scripts/read_views.tcl

set round    $::env(ECO_ROUND)
set build    $::env(BUILD)
set previous $::env(PREVIOUS)

read_db $previous/[expr {$round == 1 ? "final.odb" : "eco.odb"}]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDFL* ICG*}
set ::clock_tree_built 1
read_sdc $project/constraints/bbc_top.flow.sdc
source $platform/setRC.tcl

foreach corner $corners {
  read_spef -corner $corner $previous/[expr {$round == 1 ? "final.spef" : "eco.spef"}]
}

# As release 1.1's rounds: the global router's range reaches M8 with M8's
# capacity taken away, and the detailed router stops at M7.
set_routing_layers -signal M2-M8 -clock M5-M7
foreach {layer adjustment} {M2 0.40 M3 0.25 M4 0.15 M5 0.15 M6 0.15 M7 0.15 M8 1.00} {
  set_global_routing_layer_adjustment $layer $adjustment
}

if {$round == 1} {
  remove_fillers
}

# ------------------------------------------------------------------------------
# Procedures (as ECO 1's)
# ------------------------------------------------------------------------------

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

# Legalizes the cells named in the dict free, every other placed cell locked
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

# Repair may change the ECO's cells and the nets whose every cell is the
# ECO's; everything else is held for the repair.
proc repair_cells {eco_cells with_hold setup_margin} {
  global block start_cells
  set held_cells {}
  foreach inst [$block getInsts] {
    if {[dict exists $eco_cells [$inst getName]] || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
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

  detailed_placement
  set_input_delay {*}[at_mean_arrival scan_clk] -min 0 -add_delay \
    [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid
                s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready pps_in}]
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
  set free $eco_cells
  foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
      dict set free [$inst getName] 1
    }
  }
  legalize $free
  global_connect
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# The net at the end of an input port's chain of single-load buffers, where
# the release's own loads are
proc port_net {name} {
  global block
  set port [$block findBTerm $name]
  if {$port eq "NULL"} { error "eco: no port $name" }
  set net [$port getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
    set net [[$inst findITerm Y] getNet]
  }
  if {[llength [$net getBTerms]]} { error "eco: port $name reaches no buffer" }
  return $net
}

# ==============================================================================
# Round 1: the edits
# ==============================================================================

if {$round == 1} {
  set new_cells {}
  set removed_cells {}
  set record {}

  proc new_cell {master name x y} {
    global block db new_cells
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} { error "eco: no cell $master" }
    set inst [odb::dbInst_create $block $cell $name]
    if {$inst eq "NULL"} { error "eco: cell $name exists already" }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend new_cells $inst
    return $inst
  }

  # ----------------------------------------------------------------------------
  # 1. Reset flops with an asynchronous clear, out of the scan chains
  # ----------------------------------------------------------------------------

  set chain_lines {}
  set channel [open $previous/scan_chains.txt]
  foreach line [split [string trim [read $channel]] "\n"] {
    lappend chain_lines $line
  }
  close $channel

  # the five flops, in chain order, each with the port whose net clears it
  set reset_flops {}
  foreach line $chain_lines {
    lassign $line chain name
    if {[regexp {^u_core_reset_sync/stage[12]\$_DFF_P_$|^core_reset_n\$_DFF_P_$} $name]} {
      lappend reset_flops $name core_rst_n
    } elseif {[regexp {^u_cfg_reset_sync/stage[12]\$_DFF_P_$} $name]} {
      lappend reset_flops $name cfg_rst_n
    }
  }
  if {[llength $reset_flops] != 10} {
    error "eco: [expr {[llength $reset_flops] / 2}] reset flops in the scan chains, not 5"
  }

  # Each pin's net as the synchronizer's first stage reads it at D
  set clear_net [dict create]
  foreach {prefix port} {u_core_reset_sync core_rst_n u_cfg_reset_sync cfg_rst_n} {
    set inst [$block findInst "$prefix/stage1\$_DFF_P_"]
    if {$inst eq "NULL"} { error "eco: no $prefix/stage1" }
    set net [[$inst findITerm D] getNet]
    set seen {}
    set probe $net
    while {[llength [$probe getBTerms]] == 0} {
      set driver [driver_of $probe]
      if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
        error "eco: $prefix/stage1's D is not the $port port through buffers"
      }
      set probe [[[$driver getInst] findITerm A] getNet]
    }
    if {[[lindex [$probe getBTerms] 0] getName] ne $port} {
      error "eco: $prefix/stage1's D comes from [[lindex [$probe getBTerms] 0] getName], not $port"
    }
    dict set clear_net $port $net
  }

  # The chains are closed over the five flops first, by chain order: the
  # scan input that follows a run of them in its chain (the next flop's SI,
  # or the buffer that drives the chain's scan_out port) moves to the net
  # that the run's first flop read at SI, so that the buffers on that net
  # stay on the shift path; a flop's SI takes it through two new buffers. Buffers that drove only the scan inputs of the
  # five are left without a load and go with the tree cells below.
  set removed_names [lmap {name port} $reset_flops {set name}]
  set closed [dict create]
  set released_nets {}
  foreach chain [lsort -unique [lmap line $chain_lines {lindex $line 0}]] {
    set members [lmap line $chain_lines {
      expr {[lindex $line 0] eq $chain ? [lindex $line 1] : [continue]}
    }]
    for {set i 0} {$i < [llength $members]} {incr i} {
      if {[lindex $members $i] ni $removed_names} continue
      set first $i
      while {$i + 1 < [llength $members] && [lindex $members [expr {$i + 1}]] in $removed_names} {
        incr i
      }
      set head [$block findInst [lindex $members $first]]
      set tail [$block findInst [lindex $members $i]]
      set scan_net [[$head findITerm SI] getNet]
      if {$i + 1 < [llength $members]} {
        set next_name [lindex $members [expr {$i + 1}]]
        # the database keeps a name's brackets escaped
        set next_inst [$block findInst [string map {[ \\[ ] \\]} $next_name]]
        if {$next_inst eq "NULL"} { error "eco: no flop $next_name in the database" }
        set target [$next_inst findITerm SI]
        set what "$next_name/SI"
      } else {
        # the chain's last flop: the buffer path from its QN to the port
        set target ""
        set net [[$tail findITerm QN] getNet]
        set load ""
        while {![llength [$net getBTerms]]} {
          set next ""
          foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
            set out [[$inst findITerm Y] getNet]
            if {[llength [$out getBTerms]] && [string match scan_out* [[lindex [$out getBTerms] 0] getName]]} {
              set next $iterm
              break
            }
          }
          if {$next eq ""} { error "eco: the chain $chain ends at [$tail getName], which reaches no scan_out through a buffer" }
          if {$target eq ""} { set target $next }
          set net [[[$next getInst] findITerm Y] getNet]
        }
        set what "[[$target getInst] getName]/A to [[lindex [$net getBTerms] 0] getName]"
      }
      lappend released_nets [$target getNet]
      $target disconnect
      if {$i + 1 < [llength $members]} {
        # Two buffers by the next flop stand in for the hold buffers of the
        # removed segment: a flop's QN straight to the next SI misses hold
        # by 11.3 ps at FF on this layout, and repair may not add buffers on
        # a net with a release pin. A BUFx2 gives about 13 ps at FF.
        lassign [$next_inst getLocation] next_x next_y
        set tail_name [regsub -all {[^A-Za-z0-9_]} [lindex $members $i] _]
        set net_in $scan_net
        foreach b {1 2} {
          set buffer [new_cell BUFx2_ASAP7_75t_R eco2_scan_hold_${tail_name}_$b $next_x $next_y]
          [$buffer findITerm A] connect $net_in
          set net_in [odb::dbNet_create $block eco2_scan_hold_${tail_name}_${b}_y]
          [$buffer findITerm Y] connect $net_in
        }
        $target connect $net_in
      } else {
        $target connect $scan_net
      }
      for {set k $first} {$k <= $i} {incr k} {
        dict set closed [lindex $members $k] "$what on [$scan_net getName]"
      }
    }
  }

  foreach {name port} $reset_flops {
    set old [$block findInst $name]
    set master [[$old getMaster] getName]
    if {![regexp {^SDFHx[1-4]_ASAP7_75t_(\w+)$} $master -> flavour]} {
      error "eco: $name is a $master, not a scan flop"
    }
    lassign [$old getLocation] x y
    set nets [dict create]
    foreach pin {CLK D QN} {
      dict set nets $pin [[$old findITerm $pin] getNet]
    }
    lappend released_nets [[$old findITerm SI] getNet]
    odb::dbInst_destroy $old

    set flop [new_cell DFFASRHQNx1_ASAP7_75t_$flavour $name $x $y]
    foreach pin {CLK D QN} {
      [$flop findITerm $pin] connect [dict get $nets $pin]
    }
    [$flop findITerm RESETN] connect [dict get $clear_net $port]
    set tie_name "eco2_tie_[regsub -all {[^A-Za-z0-9_]} $name _]"
    set tie [new_cell TIEHIx1_ASAP7_75t_R $tie_name $x $y]
    set tie_net [odb::dbNet_create $block "${tie_name}_h"]
    [$tie findITerm H] connect $tie_net
    [$flop findITerm SETN] connect $tie_net

    set index [lsearch -exact -index 1 $chain_lines $name]
    set chain_lines [lreplace $chain_lines $index $index]
    lappend record [format "%-40s %s -> DFFASRHQNx1_ASAP7_75t_%s, RESETN on %s (%s); chain closed: %s" \
      $name $master $flavour [[dict get $clear_net $port] getName] $port [dict get $closed $name]]
  }

  # Buffers that drove only the removed scan inputs lose their loads
  proc sweep_dead {nets} {
    global block removed_cells
    set queue [lmap net $nets {$net getName}]
    while {[llength $queue]} {
      set net [$block findNet [lindex $queue 0]]
      set queue [lrange $queue 1 end]
      if {$net eq "NULL" || [llength [$net getBTerms]]} continue
      set loads 0
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads } elseif {[$iterm isOutputSignal]} { set driver $iterm }
      }
      if {$loads || $driver eq ""} continue
      set inst [$driver getInst]
      if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
      set in_net [[$inst findITerm A] getNet]
      lappend removed_cells [$inst getName]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      if {$in_net ne "NULL"} { lappend queue [$in_net getName] }
    }
  }
  sweep_dead $released_nets

  # ----------------------------------------------------------------------------
  # 2. write_fire in place of write_ready
  # ----------------------------------------------------------------------------

  # write_ready's QN drives a tree of buffers and inverters to its loads. The
  # tree stays as routed and carries write_fire from now on: a NAND3 of
  # write_ready, AWVALID and WVALID drives the tree's root net in place of
  # the flop (QN's polarity), and the flop's QN and an inverter give
  # write_ready to what must keep it, the scan chain and the ports' drivers.
  set ready_flop [$block findInst {u_axi_regs/s_axi_awready$_SDFF_PP0_}]
  if {$ready_flop eq "NULL"} { error "eco: no write_ready flop u_axi_regs/s_axi_awready" }
  lassign [$ready_flop getLocation] ready_x ready_y

  set root_net [[$ready_flop findITerm QN] getNet]
  set polarity_of [dict create $root_net 0]
  set queue [list $root_net]
  set tree_cells {}
  set logic_loads 0
  set keep_loads {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set polarity [dict get $polarity_of $net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend keep_loads $iterm $polarity
      } elseif {[regexp {^(BUF|HB|INV)} $cell]} {
        set out [[$inst findITerm Y] getNet]
        if {[llength [$out getBTerms]]} {
          # a port's driver: the port must see write_ready
          foreach bterm [$out getBTerms] {
            if {[$bterm getName] ni {s_axi_awready s_axi_wready}} {
              error "eco: write_ready's tree reaches the port [$bterm getName]"
            }
          }
          foreach other [$out getITerms] {
            if {[$other isInputSignal]} {
              error "eco: the port net [$out getName] also has the load [[$other getInst] getName]"
            }
          }
          lappend keep_loads $iterm $polarity
        } else {
          lappend tree_cells $inst
          dict set polarity_of $out [expr {[regexp {^INV} $cell] ? !$polarity : $polarity}]
          lappend queue $out
        }
      } else {
        incr logic_loads
      }
    }
  }
  set port_drivers [llength [lmap {iterm polarity} $keep_loads {
    expr {[[$iterm getMTerm] getName] eq "SI" ? [continue] : $iterm}
  }]]
  if {$port_drivers != 2} {
    error "eco: write_ready's tree has $port_drivers port drivers, not 2"
  }

  set ready_qn [odb::dbNet_create $block eco2_write_ready_qn]
  set ready_w  [odb::dbNet_create $block eco2_write_ready]
  [$ready_flop findITerm QN] disconnect
  [$ready_flop findITerm QN] connect $ready_qn
  set inverter [new_cell INVx3_ASAP7_75t_R eco2_write_ready_inv $ready_x $ready_y]
  [$inverter findITerm A] connect $ready_qn
  [$inverter findITerm Y] connect $ready_w
  set fire_n [new_cell NAND3x2_ASAP7_75t_R eco2_write_fire_n $ready_x $ready_y]
  [$fire_n findITerm A] connect $ready_w
  [$fire_n findITerm B] connect [port_net s_axi_awvalid]
  [$fire_n findITerm C] connect [port_net s_axi_wvalid]
  [$fire_n findITerm Y] connect $root_net
  foreach {iterm polarity} $keep_loads {
    $iterm disconnect
    $iterm connect [expr {$polarity ? $ready_w : $ready_qn}]
  }
  lappend record [format "write_ready: its tree (%d cells, %d logic loads) now carries write_fire from eco2_write_fire_n; %d scan input(s) and the 2 port drivers read write_ready" \
    [llength $tree_cells] $logic_loads [expr {[llength $keep_loads] / 2 - 2}]]

  # Buffers and inverters of the tree left without a load go
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst $tree_cells {
      if {[lsearch -exact $removed_cells [$inst getName]] >= 0} continue
      set out [[$inst findITerm Y] getNet]
      set loads 0
      if {$out ne "NULL"} {
        incr loads [llength [$out getBTerms]]
        foreach iterm [$out getITerms] {
          if {[$iterm isInputSignal]} { incr loads }
        }
      }
      if {$loads} continue
      lappend removed_cells [$inst getName]
      odb::dbInst_destroy $inst
      if {$out ne "NULL" && ![llength [$out getITerms]]} {
        odb::dbNet_destroy $out
      }
      set changed 1
    }
  }

  puts [join $record "\n"]
  puts "eco: [llength $new_cells] cells added, [llength $removed_cells] removed"

  set channel [open $build/scan_chains.txt w]
  puts $channel [join $chain_lines "\n"]
  close $channel

  # New cells move when legalized, each with a site free on either side
  set free [dict create]
  foreach inst $new_cells {
    dict set free [$inst getName] 1
  }
  set_placement_padding -instances [get_cells [dict keys $free]] -left 1 -right 1
  legalize $free

  set channel [open $build/edits.txt w]
  puts $channel "# cells added\n[join [lmap inst $new_cells {$inst getName}] \n]"
  puts $channel "# cells removed\n[join $removed_cells \n]"
  puts $channel "# new registers\n[join [lmap {name port} $reset_flops {set name}] \n]"
  puts $channel "# edits\n[join $record \n]"
  close $channel

  if {[info exists ::env(ECO_LOGIC_ONLY)]} {
    write_db $build/final.odb
    exit
  }

  # The new nets are repaired on placement parasitics before routing, with
  # a margin for the gap to extraction, as in ECO 1
  estimate_parasitics -placement
  repair_cells $free 0 100
  set channel [open $build/edits.txt a]
  foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] && ![dict exists $free [$inst getName]]} {
      puts $channel "# cells added\n[$inst getName]"
    }
  }
  close $channel
}

# ==============================================================================
# Later rounds: repair of the ECO's cells on the extraction before
# ==============================================================================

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
  repair_cells $eco_cells 1 10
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
# Routing of the changed nets (as ECO 1's)
# ------------------------------------------------------------------------------

set moved 0
dict for {name cell} $start_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getLocation] ne [lindex $cell 1]} {
    incr moved
  }
}

set access_nets {}
if {$round > 1 && [file exists $previous/access_nets.txt]} {
  set channel [open $previous/access_nets.txt]
  set access_nets [split [string trim [read $channel]] "\n"]
  close $channel
}

# The router's own rule check over the changed cells' area names the nets
# whose wires a new or resized cell stands on; they are routed again.
set placed_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]
      && [dict get $start_cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  set box [$inst getBBox]
  lappend placed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set_routing_layers -signal M2-M7 -clock M5-M7
set conflict_nets {}
set marker_count 0
foreach box $placed_boxes {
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
puts "eco: the rule check over [llength $placed_boxes] changed cells finds $marker_count markers; [llength $conflict_nets] nets with wires named in them lose their wires"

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

set_routing_layers -signal M2-M7 -clock M5-M7
set report $build/logs/eco_drc.rpt
set routed 0
for {set attempt 1} {$attempt <= 4} {incr attempt} {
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
