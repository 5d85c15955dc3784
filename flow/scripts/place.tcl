# ==============================================================================
# place.tcl : global placement, scan stitching and timing repair
# ==============================================================================

source $::env(PROJECT)/flow/scripts/read_views.tcl

read_db $::env(BUILD)/grid.odb

# DFFHQx4 has no scan twin, and SDFL and the ICGs enter only by hand.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDFL* ICG*}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# A constraint that names nothing stops the flow.
sta::redirect_string_begin
read_sdc $project/constraints/$level.flow.sdc
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {[regexp {not found} $messages]} {
  error "the flow constraints name objects that do not exist"
}

source $platform/setRC.tcl

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# Synthesis buffers go, so that placement and repair start from the logic.
remove_buffers

global_placement -timing_driven -routability_driven -density 0.68

# Blockages of partial density steer global placement only: legalization,
# buffering and the placement check see their rows free again.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

source $project/flow/$level/scan.tcl
source $project/flow/scripts/scan_stitch.tcl

# ------------------------------------------------------------------------------
# Ports and electrical repair
# ------------------------------------------------------------------------------

buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -repair_tns 100

source $project/flow/scripts/vt_recover.tcl

# Repair again in case the recovery left a path short
repair_timing -setup -repair_tns 100
detailed_placement
global_connect

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_placement -verbose

# Macros lie inside the core and apart
set block [ord::get_db_block]
set core  [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# Every supply pin on a net
set floating 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      puts "unconnected supply: [$inst getName]/[[$pin getMTerm] getName]"
      incr floating
    }
  }
}
if {$floating} {
  error "$floating supply pins are unconnected"
}

# Every endpoint constrained
if {![check_setup -unconstrained_endpoints]} {
  check_setup -verbose -unconstrained_endpoints
  error "the placed netlist has unconstrained endpoints"
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
foreach corner $corners {
  puts [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $corner \
    [sta::worst_slack -corner $corner -max] \
    [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
}
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1

write_db $::env(BUILD)/placed.odb
