# ==============================================================================
# scan_swap.tcl : replace every DFFHQN flop by its SDFH scan twin
# ==============================================================================

# The SDFH flops have extra pins, so swapMaster refuses them. Each flop is
# rebuilt under its own name on the same nets, with SE on scan_en and SI left
# open until the chains are stitched after global placement.

set db          [ord::get_db]
set block       [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set dbu         [$block getDbUnitsPerMicron]

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx[123]_ASAP7_75t_} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set swapped 0
set added_area 0.0
foreach inst $flops {
  set name   [$inst getName]
  set master [$inst getMaster]
  regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> size flavour
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]

  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable

  set added_area [expr {$added_area + double([$scan_master getWidth] - [$master getWidth]) \
                                      * [$scan_master getHeight] / $dbu / $dbu}]
  incr swapped
}

puts [format "scan swap: %d flops, %.1f um2 added" $swapped $added_area]
