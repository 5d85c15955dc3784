# ============================================================================
# slvt_swap.tcl : partition with too many SLVT cells for the target check
# ============================================================================

# Swaps logic cells of the routed partition to their SLVT twins until 35%
# of the cells are SLVT, which the target check must refuse. Clock-tree
# cells keep their flavour so that the other targets stay as they were.

read_db build/bbc_channel/final.odb
set db    [ord::get_db]
set block [ord::get_db_block]

set cells {}
set slvt  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  lappend cells $inst
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}

set wanted [expr {int(ceil(0.35 * [llength $cells]))}]
foreach inst $cells {
  if {$slvt >= $wanted} break
  if {[regexp {^(clkbuf|clkload|.*_delay)} [$inst getName]]} continue
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> base]} continue
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  incr slvt
}
puts "SLVT cells $slvt of [llength $cells]"

file mkdir build/bbc_channel/targets/fault
write_db build/bbc_channel/targets/fault/final.odb
