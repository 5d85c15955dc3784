# ==============================================================================
# scan_stitch.tcl : scan chains stitched by location, one clock tree each
# ==============================================================================

# Needs scan_chains from the level's scan.tcl: for each clock tree root (a
# clock port, or the clock mux cell that drives the tree), the scan_in and
# scan_out bits of its chains.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Clock tree of each scan flop
# ------------------------------------------------------------------------------

# The tree is followed up through buffers, inverters and clock gates, to a
# port or to the first cell that joins two clocks.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^ICG} $cell]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
  return ""
}

set domains [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $scan_chains $root]} {
    error "scan flop [$inst getName] is clocked from '$root', which has no chain"
  }
  dict lappend domains $root $inst
}

# ------------------------------------------------------------------------------
# Stitching units
# ------------------------------------------------------------------------------

# The synchronizers are two-flop, with a first stage named stage1. Its second
# stage is the flop that its output reaches, directly or through the one
# inverter that the QN-only flops need. The pair stays together and in order,
# so that the first stage feeds only the second and no chain ends on it.
proc second_stage {flop} {
  set net [[$flop findITerm QN] getNet]
  set pins {}
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
      set pins [concat $pins [[[$inst findITerm Y] getNet] getITerms]]
    } else {
      lappend pins $pin
    }
  }
  foreach pin $pins {
    set inst [$pin getInst]
    if {[regexp {^SDFH} [[$inst getMaster] getName]] && [[$pin getMTerm] getName] eq "D"} {
      return $inst
    }
  }
  error "synchronizer stage [$flop getName] drives no second stage"
}

proc stitch_units {flops} {
  set second_stages [dict create]
  foreach flop $flops {
    if {[regexp {stage1} [$flop getName]]} {
      dict set second_stages [second_stage $flop] $flop
    }
  }
  set units {}
  foreach flop $flops {
    if {[dict exists $second_stages $flop]} continue
    if {[regexp {stage1} [$flop getName]]} {
      lappend units [list $flop [second_stage $flop]]
    } else {
      lappend units [list $flop]
    }
  }
  return $units
}

proc unit_location {unit} {
  set box [[lindex $unit 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

# Bands of 2.16 um, taken from north to south or back, each band in the other
# direction from the one before.
proc serpentine {entries core_top band southward} {
  set ordered {}
  foreach entry $entries {
    lassign $entry x y unit
    set row [expr {($core_top - $y) / $band}]
    if {!$southward} {
      set row [expr {-$row}]
    }
    set key [expr {$row % 2 ? -$x : $x}]
    lappend ordered [list $row $key $unit]
  }
  # lsort is stable, so the second sort keeps the first within a band
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -integer -index 0 $ordered]
  set units {}
  foreach entry $ordered {
    lappend units [lindex $entry 2]
  }
  return $units
}

# Each tree's flops are cut into as many vertical strips of equal length as it
# has chains, west to east in the order of the chains' scan_in pins. A chain
# runs south through the west half of its strip and back north through the
# east half, so that it starts and ends by the north edge's scan pins.
set band [expr {round(2.16 * $dbu)}]
set core_top [[$block getCoreArea] yMax]
set chain_report {}
set chain_file [open $::env(BUILD)/scan_chains.txt w]

dict for {root chain_bits} $scan_chains {
  if {![dict exists $domains $root]} {
    error "no scan flop is clocked from $root"
  }
  set units {}
  foreach unit [stitch_units [dict get $domains $root]] {
    lassign [unit_location $unit] x y
    lappend units [list $x $y $unit]
  }
  set units [lsort -integer -index 0 $units]

  set chain_x {}
  foreach bit $chain_bits {
    set pin [lindex [[$block findBTerm "scan_in\[$bit\]"] getBPins] 0]
    lappend chain_x [list [[$pin getBBox] xMin] $bit]
  }
  set chain_bits {}
  foreach entry [lsort -integer -index 0 $chain_x] {
    lappend chain_bits [lindex $entry 1]
  }

  set total 0
  foreach entry $units {
    incr total [llength [lindex $entry 2]]
  }
  set chains [llength $chain_bits]
  set strips {}
  set strip {}
  set filled 0
  foreach entry $units {
    lappend strip $entry
    incr filled [llength [lindex $entry 2]]
    if {$filled * $chains >= $total * ([llength $strips] + 1) && [llength $strips] < $chains - 1} {
      lappend strips $strip
      set strip {}
    }
  }
  lappend strips $strip

  foreach bit $chain_bits strip $strips {
    set half [expr {[llength $strip] / 2}]
    set ordered [concat \
      [serpentine [lrange $strip 0 [expr {$half - 1}]] $core_top $band 1] \
      [serpentine [lrange $strip $half end] $core_top $band 0]]

    set previous [[$block findBTerm "scan_in\[$bit\]"] getNet]
    set length 0
    foreach unit $ordered {
      foreach flop $unit {
        [$flop findITerm SI] connect $previous
        puts $chain_file "$bit [$flop getName]"
        set output [$flop findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "scan_q_[$flop getName]"]
          $output connect $previous
        }
        incr length
      }
    }

    # The scan_out port leaves its tie-off for the chain's last flop. A tie
    # cell or buffer left with no load goes too.
    set port [$block findBTerm "scan_out\[$bit\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
      set loads 0
      set driver "NULL"
      foreach pin [$old getITerms] {
        if {[$pin isOutputSignal]} {
          set driver [$pin getInst]
        } else {
          incr loads
        }
      }
      if {$loads > 0} break
      set next "NULL"
      if {$driver ne "NULL" && [regexp {^BUF} [[$driver getMaster] getName]]} {
        set next [[$driver findITerm A] getNet]
      }
      if {$driver ne "NULL"} {
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $old
      set old $next
    }

    lappend chain_report [list $bit $root $length]
  }
}

close $chain_file

foreach entry [lsort -integer -index 0 $chain_report] {
  lassign $entry bit root length
  puts [format "scan chain %2d  %-24s %6d flops" $bit $root $length]
}
