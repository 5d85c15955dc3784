# ============================================================================
# check_floorplan.tcl : floorplan and scan targets of a placed level
# ============================================================================
#
# openroad -exit -no_init scripts/check_floorplan.tcl
#   env LEVEL      bbc_channel or bbc_top
#   env FLOORPLAN  database after the scan swap (utilization is judged here)
#   env PLACED     database after global placement and chain stitching
#   env SETTINGS   the level's routing settings (route.tcl)

set level     $::env(LEVEL)
set failures  0
set checks    0

proc judge {ok text} {
  global failures checks
  incr checks
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc um {dbu} {
  global dbu_per_um
  return [expr {double($dbu) / $dbu_per_um}]
}

proc open_block {path} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  return [[$database getChip] getBlock]
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

set settings [read [open $::env(SETTINGS)]]
set wanted_layer [expr {$level eq "bbc_channel" ? "M6" : "M7"}]
foreach kind {signal clock} {
  set top_layer ""
  regexp -line "^\\s*set\\s+${kind}_layers\\s+M\\d+-(M\\d+)" $settings -> top_layer
  judge [expr {$top_layer eq $wanted_layer}] "$kind routing ends on $wanted_layer (found '$top_layer')"
}

# ----------------------------------------------------------------------------
# Starting utilization, after the scan swap
# ----------------------------------------------------------------------------

set block [open_block $::env(FLOORPLAN)]
set dbu_per_um [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE" || [$master getType] eq "CORE_TIEHIGH" || [$master getType] eq "CORE_TIELOW"} {
    set cell_area [expr {$cell_area + $area}]
  }
}

if {$level eq "bbc_channel"} {
  set utilization [expr {100.0 * $cell_area / $core_area}]
  judge [expr {$utilization >= 57.0 && $utilization <= 59.0}] \
    [format "starting utilization %.1f%% is 58%% +-1" $utilization]
}

set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match "SDFH*" $name]} { incr scan_flops }
  if {[string match "DFFHQN*" $name] || [string match "DFFHQx*" $name]} { incr plain_flops }
}
judge [expr {$scan_flops > 0 && $plain_flops == 0}] \
  "every flop is a scan flop after the swap ($scan_flops SDFH, $plain_flops plain)"

# ----------------------------------------------------------------------------
# Outline and pin sides
# ----------------------------------------------------------------------------

set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]

proc pin_side {bterm} {
  global die_x0 die_y0 die_x1 die_y1
  set sides {}
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box yMin] <= $die_y0} { lappend sides south }
    if {[$box yMax] >= $die_y1} { lappend sides north }
    if {[$box xMin] <= $die_x0} { lappend sides west }
    if {[$box xMax] >= $die_x1} { lappend sides east }
  }
  return [lsort -unique $sides]
}

proc pin_x {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

if {$level eq "bbc_channel"} {
  set width  [um [$die dx]]
  set height [um [$die dy]]
  judge [expr {abs($height / $width - 2.0) < 0.02}] \
    [format "outline %.2f x %.2f um is a 1:2 rectangle, short edge south" $width $height]
  set south_pattern {^adc_}
} else {
  set south_pattern {^(adc_|out_)}
}

set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  set wanted [expr {[regexp $south_pattern $name] ? "south" : "north"}]
  if {[pin_side $bterm] ne $wanted} {
    lappend misplaced "$name ([pin_side $bterm], wanted $wanted)"
  }
}
judge [expr {[llength $misplaced] == 0}] \
  "signal pins on their sides[expr {[llength $misplaced] ? ": [lrange $misplaced 0 5]" : ""}]"

# ----------------------------------------------------------------------------
# Top: pin order, partitions, SRAMs and keep-outs
# ----------------------------------------------------------------------------

if {$level eq "bbc_top"} {

  # south pin groups in channel order
  set previous_right -1
  set order_ok 1
  for {set k 0} {$k < 4} {incr k} {
    set xs {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      set bit -1
      regexp {^out_data\[(\d+)\]$} $name -> bit
      if {[regexp "^adc_(clk|rst_n|data)$k" $name] || ($bit >= 0 && $bit / 32 == $k)} {
        lappend xs [pin_x $bterm]
      }
    }
    set xs [lsort -integer $xs]
    if {[llength $xs] != 50 || [lindex $xs 0] <= $previous_right} { set order_ok 0 }
    set previous_right [lindex $xs end]
    if {$k == 1} { set group1_right $previous_right }
    if {$k == 2} { set group2_left [lindex $xs 0] }
  }
  set valid_x [pin_x [$block findBTerm out_valid]]
  judge [expr {$order_ok && $valid_x > $group1_right && $valid_x < $group2_left}] \
    "south pins grouped by channel in order 0 to 3, out_valid between channels 1 and 2"

  # partitions in a row
  set partitions {}
  set srams {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "bbc_channel"} { lappend partitions $inst }
    if {$master eq "fakeregfile_64x64"} { lappend srams $inst }
  }
  judge [expr {[llength $partitions] == 4 && [llength $srams] == 8}] \
    "four partitions and eight SRAMs ([llength $partitions], [llength $srams])"

  set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]
  set row_ok 1
  set gaps {}
  for {set k 0} {$k < [llength $partitions]} {incr k} {
    set inst [lindex $partitions $k]
    if {[$inst getOrient] ne "R0"} { set row_ok 0 }
    if {[[$inst getBBox] yMin] != [[[lindex $partitions 0] getBBox] yMin]} { set row_ok 0 }
    if {$k > 0} {
      set gap [um [expr {[[$inst getBBox] xMin] - [[[lindex $partitions [expr {$k - 1}]] getBBox] xMax]}]]
      lappend gaps [format %.2f $gap]
      if {$gap > 12.0 || $gap < 0.0} { set row_ok 0 }
    }
  }
  judge $row_ok "partitions R0 in one row, channels between them at most 12 um ($gaps)"

  # SRAM pairs above each partition with pin edges facing each other
  set pairs_ok 1
  foreach partition $partitions {
    set pbox [$partition getBBox]
    set above {}
    foreach sram $srams {
      set sbox [$sram getBBox]
      set centre [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      if {$centre >= [$pbox xMin] && $centre <= [$pbox xMax] && [$sbox yMin] >= [$pbox yMax]} {
        lappend above $sram
      }
    }
    if {[llength $above] != 2} { set pairs_ok 0 ; continue }
    set above [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $above]
    # the kit's pins sit on the macro's left edge, so R0 faces west and MY faces east
    if {[[lindex $above 0] getOrient] ni {MY R180} || [[lindex $above 1] getOrient] ni {R0 MX}} {
      set pairs_ok 0
    }
  }
  judge $pairs_ok "two SRAMs above each partition, the west one mirrored, pin edges facing"

  # keep-outs around every macro
  set halo_ok 1
  foreach inst [concat $partitions $srams] {
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      set halo_ok 0
    }
  }
  judge $halo_ok "every macro carries a placement halo"
}

# ----------------------------------------------------------------------------
# Scan chains on the placed database
# ----------------------------------------------------------------------------

set block [open_block $::env(PLACED)]

# follow a net forward through buffers and inverters to the next SI pin
proc next_scan_flop {net seen} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match "SDFH*" $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
    if {[regexp {^(BUF|INV|HB)} $master] && [$inst getName] ni $seen} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [next_scan_flop [$output getNet] [concat $seen [$inst getName]]]
          if {$found ne ""} { return $found }
        }
      }
    }
  }
  return ""
}

proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "undriven" }
    set next ""
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { set next [$iterm getNet] ; break }
    }
    if {$next eq ""} { return [$driver getName] }
    set net $next
  }
  return "too deep"
}

set chained 0
set chains_ok 1
set chain_count 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName]]} { continue }
  if {[$bterm getNet] eq "NULL"} { continue }
  set flop [next_scan_flop [$bterm getNet] {}]
  if {$flop eq ""} { continue }
  incr chain_count
  set roots {}
  set last ""
  set length 0
  while {$flop ne ""} {
    incr length
    lappend roots [clock_root $flop]
    set last $flop
    set flop [next_scan_flop [[$flop findITerm QN] getNet] {}]
    if {$length > 100000} { break }
  }
  set chained [expr {$chained + $length}]
  set roots [lsort -unique $roots]
  if {[llength $roots] != 1} {
    set chains_ok 0
    puts "      [$bterm getName]: $length flops on clocks $roots"
  }
  if {[string match "*stage1*" [$last getName]]} {
    set chains_ok 0
    puts "      [$bterm getName] ends on a synchronizer first stage [$last getName]"
  }
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match "SDFH*" [[$inst getMaster] getName]]} { incr scan_flops }
}
set wanted_chains [expr {$level eq "bbc_channel" ? 5 : 4}]
judge [expr {$chain_count == $wanted_chains}] "$wanted_chains scan chains from scan_in (found $chain_count)"
judge [expr {$chained == $scan_flops}] "every scan flop is on a chain ($chained of $scan_flops)"
judge $chains_ok "each chain stays on one clock tree and none ends on a synchronizer first stage"

puts "check_floorplan $level: [expr {$checks - $failures}] passed, $failures failed"
exit [expr {$failures ? 1 : 0}]
