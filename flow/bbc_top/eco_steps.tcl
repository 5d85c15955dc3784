# ==============================================================================
# eco_steps.tcl : the top's own steps in each round of its ECO
# ==============================================================================

# Sourced by route.tcl in the ECO stage only (a routed database), and run
# after each round's first incremental global route, on the parasitics
# extracted after the round before (the route stage's for the first). The
# rounds are eco_rounds.sh's. The steps come ahead of the shared ECO's own
# repair:
#
# - In the first round, the buffers that drive the nets from the north
#   region to the port strip become BUFx12f. The route stage's repair sizes
#   them on the global route's estimate, which gave these long nets about
#   two thirds of their extracted capacitance in run 10 (48.9 fF on one).
#   Only the resized buffers move when they are legalized here.
# - These nets are then kept whole: repair may size their drivers but puts
#   no buffer on them, as no site lies along them over the partitions
#   (run 10's buffers were legalized back beside their drivers).
# - Slew repair with a 10% margin, as the ECO's own repair, on parasitics
#   that it reads before its changes, left pins 2 to 4% over the limit once
#   the design was extracted again (run 10).
# - In the first round, scan_clk's branches to the ADC muxes are padded
#   until scan_clk reaches each adc_clk pin scan_lag after its core_clk pin
#   at FF (clock_tools.tcl, R12).
# - The AXI and 1PPS inputs are also timed on scan_clk, as in shift mode,
#   so that the ECO's hold repair covers them (time_shift_inputs below).
set scan_lag       20
set strip_driver   BUFx12f_ASAP7_75t_L
set eco_slew_margin 10

# Hold repair margin of the ECO (ps): hold reads 4 to 6 ps better at
# global route than after extraction, where the route stage repairs with
# its own wider margin (route.tcl).
set eco_hold_margin 8

proc eco_steps {} {
  # The resizer legalizes each buffer it inserts with the detailed placer,
  # which has no grid in a session until it has run once: insert_buffer
  # stopped with signal 8 in dpl::Opendp::pointOffMacro. On the legal
  # routed database it moves nothing.
  detailed_placement

  # The ECO runs in rounds (eco_rounds.sh): the drivers are sized and the
  # scan feeds padded in the first, and every round repairs slew.
  set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
  if {$round == 1} {
    upsize_strip_drivers
  }
  hold_strip_nets
  time_shift_inputs
  repair_design -slew_margin $::eco_slew_margin

  if {$round == 1} {
    source $::env(PROJECT)/flow/bbc_top/clock_tools.tcl
    set ::top_tree::parasitics spef
    ::top_tree::report_scan [::top_tree::balance_scan $::scan_lag]
  }
}

# The nets from the north region to the port strip, each with its driver
# there: a signal net driven above the partitions with a load below them.
proc strip_nets {} {
  set block [ord::get_db_block]
  set north [[[$block findInst u_channel0] getBBox] yMax]
  set south [[[$block findInst u_channel0] getBBox] yMin]
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver ""
    set strip 0
    foreach iterm [$net getITerms] {
      set y [lindex [[$iterm getInst] getLocation] 1]
      if {[$iterm isOutputSignal]} {
        if {$y > $north} { set driver [$iterm getInst] }
      } elseif {$y < $south} {
        set strip 1
      }
    }
    if {$driver ne "" && $strip} {
      lappend found $net $driver
    }
  }
  return $found
}

proc upsize_strip_drivers {} {
  set block [ord::get_db_block]
  set resized [dict create]
  foreach {net driver} [strip_nets] {
    if {![regexp {^BUFx[234]_ASAP7} [[$driver getMaster] getName]]} continue
    replace_cell [get_cells [$driver getName]] [lindex [get_lib_cells */$::strip_driver] 0]
    dict set resized [$driver getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $resized [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "eco: [dict size $resized] drivers of nets from the north region to the port strip became $::strip_driver"
}

# Between the north region and the strip these nets run over a partition,
# where no cell can stand: a buffer that repair put on one was legalized
# back beside its driver, where it drives the whole wire again (run 10).
# So repair leaves their wires whole (dont_touch on the net) and may only
# size their drivers; the extraction after each round times them.
proc hold_strip_nets {} {
  set count 0
  foreach {net driver} [strip_nets] {
    set_dont_touch [get_nets [$net getName]]
    incr count
  }
  puts "eco: $count nets from the north region to the port strip are kept whole (no buffer site along them)"
}


# In shift mode the sign-off times every port on scan_clk from its mean
# register arrival, with 0 to 1 ns at the port. The flow's constraints time
# the AXI and 1PPS inputs on cfg_clk and core_clk only, so no stage repaired
# their hold against scan_clk, whose mean arrival lies some 50 ps ahead of
# the cfg tree's leaves at FF. On run 12's first database the sign-off found
# hold/shift/FF -5.7 ps from s_axi_wdata[9] to u_axi_regs/nco_word[0][9]
# (15 endpoints, all from s_axi_wdata, -27.4 ps in all) and hold/shift/TT
# -1.9 ps. The same budget's hold side goes into this session, so that the
# ECO's hold repair (eco.tcl) covers those paths too; scan_clk and the
# functional clocks are exclusive, so nothing else is timed anew.
proc time_shift_inputs {} {
  set inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid
                         s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready pps_in}]
  set_input_delay {*}[at_mean_arrival scan_clk] -min 0 -add_delay $inputs
  puts "eco: [llength $inputs] AXI and 1PPS inputs also timed on scan_clk for hold, as in shift mode"
}
