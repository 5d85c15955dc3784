# ==============================================================================
# netlist.tcl : gate-level netlist of the final database
# ==============================================================================

source $::env(PROJECT)/flow/scripts/read_views.tcl

read_db $::env(BUILD)/final.odb

# Taps and fillers carry no logic and no ports
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(BUILD)/final.v
