# ==============================================================================
# eco.tcl : repair of the routed database on extracted parasitics
# ==============================================================================

source $::env(PROJECT)/flow/scripts/read_views.tcl

read_db $::env(BUILD)/route.odb

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDFL* ICG*}

set ::clock_tree_built 1
read_sdc $project/constraints/$level.flow.sdc
source $platform/setRC.tcl

source $project/flow/$level/route.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

foreach corner $corners {
  read_spef -corner $corner $::env(BUILD)/route.spef
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Each net's pins, with their cells and places, show after the repair which
# nets need their wires again.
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

set block [ord::get_db_block]
set before [net_pins]

# Only new and resized cells may move, so the rest of the routing stands.
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed $inst
  }
}

global_route -start_incremental

repair_design
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin $eco_hold_margin -verbose

foreach inst $placed {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $placed {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_connect

# A wire can end beside a macro pin that nothing connects, and the router
# then keeps that end against the pin's end-of-line keep-out round after
# round (Lef58EolKeepOut on M4 at an SRAM, run 09). Such a pin, when a
# marker names it, gets an obstruction on its layer in front of it, one
# track above and below and 0.2 um out from the macro's edge; the
# obstructions go before the database is written. The router seems to read
# obstructions only when it first loads the design in a session (an
# obstruction added between two rounds changed nothing in run 09), so the
# route stage's own markers are read here, ahead of the first round: their
# nets lose their wires with the changed nets, and the pins they name get
# their obstructions before global routing resumes.
set keep_outs {}
set kept_pins {}
proc keep_out_unconnected_pin {net layer_name} {
  global block keep_outs kept_pins
  if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} return
  set iterm [lindex [$net getITerms] 0]
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} return
  set pin_name "[$inst getName]/[[$iterm getMTerm] getName] $layer_name"
  if {$pin_name in $kept_pins} return
  lappend kept_pins $pin_name
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set dbu   [$block getDbUnitsPerMicron]
  set out   [expr {round(0.2 * $dbu)}]
  set track [$layer getPitch]
  set pin   [$iterm getBBox]
  set edge  [$inst getBBox]
  lassign [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]] x1 y1 x2 y2
  if {$x1 <= [$edge xMin]} {
    set box [list [expr {$x1 - $out}] [expr {$y1 - $track}] $x2 [expr {$y2 + $track}]]
  } elseif {$x2 >= [$edge xMax]} {
    set box [list $x1 [expr {$y1 - $track}] [expr {$x2 + $out}] [expr {$y2 + $track}]]
  } elseif {$y1 <= [$edge yMin]} {
    set box [list [expr {$x1 - $track}] [expr {$y1 - $out}] [expr {$x2 + $track}] $y2]
  } else {
    set box [list [expr {$x1 - $track}] $y1 [expr {$x2 + $track}] [expr {$y2 + $out}]]
  }
  lappend keep_outs [odb::dbObstruction_create $block $layer {*}$box]
  puts "eco: [$inst getName]/[[$iterm getMTerm] getName] is unconnected and gets a keep-out on $layer_name"
}

proc marker_nets {text} {
  global block
  set nets {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  foreach {match names layer} [regexp -all -inline \
      {srcs:([^\n]*)\n[^\n]*on Layer (\S+)} $text] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $names] {
      keep_out_unconnected_pin [$block findNet $name] $layer
    }
  }
  lsort -unique $nets
}

set route_markers {}
if {[file exists $::env(BUILD)/logs/route_drc.rpt]} {
  set channel [open $::env(BUILD)/logs/route_drc.rpt]
  set route_markers [marker_nets [read $channel]]
  close $channel
}

set changed 0
set again [lmap net $route_markers {$net getName}]
dict for {name pins} [net_pins] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  lappend again $name
}
foreach name [lsort -unique $again] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "eco: $changed nets to route again, [llength $route_markers] of them named by the route stage's markers"

global_route -end_incremental -verbose

# In a new session the router can find no access point on some untouched
# pins while their own wires stand (DRT-1231), and it can leave markers on
# nets beside the changes that it does not clear. Those nets lose their
# wires, and the router runs again.
set report $::env(BUILD)/logs/eco_drc.rpt
set routed [expr {!$changed}]
for {set round 1} {!$routed && $round <= 4} {incr round} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $report -droute_end_iter 16 -verbose 1}]
  set messages [utl::teeStringEnd]

  set nets {}
  if {$failed} {
    foreach {line inst_name pin_name} \
        [regexp -all -inline {Pin (\S+)/(\S+) does not have access point} $messages] {
      lappend nets [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    }
    if {![llength $nets]} {
      error "eco: detailed route failed"
    }
  } elseif {[drt::detailed_route_num_drvs] == 0} {
    set routed 1
    break
  } else {
    set channel [open $report]
    set nets [marker_nets [read $channel]]
    close $channel
  }

  foreach net [lsort -unique $nets] {
    puts "eco: [$net getName] loses its wires"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
if {!$routed} {
  error "eco: detailed route left [drt::detailed_route_num_drvs] violations"
}

foreach obstruction $keep_outs {
  odb::dbObstruction_destroy $obstruction
}

write_db $::env(BUILD)/eco.odb
