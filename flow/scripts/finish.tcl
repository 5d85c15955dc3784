# ==============================================================================
# finish.tcl : filler cells, final database and GDS
# ==============================================================================

source $::env(PROJECT)/flow/scripts/read_views.tcl

read_db $::env(BUILD)/eco.odb

# ------------------------------------------------------------------------------
# Net names
# ------------------------------------------------------------------------------

# A net named like an instance reads back from SPEF in part only: its
# internal node NAME:N is taken for pin N of the instance (STA-1652). The
# top's own tree names each buffer like the net it drives, so the route and
# ECO stages saw those nets' parasitics in part; from here such a net takes
# the suffix _net. The wires stay as they are.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  if {[$block findNet ${name}_net] ne "NULL"} {
    error "net $name cannot take the name ${name}_net, which is in use"
  }
  $net rename ${name}_net
  incr renamed
}
puts "finish: $renamed nets renamed apart from instances of the same name"

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Plain fillers only, since decap cells placed after routing can break
# spacing to the wires. Each threshold voltage fills beside its own cells.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $::env(BUILD)/final.odb
write_def $::env(BUILD)/final.def

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

# KLayout reads a technology file's LEF paths from the DEF's folder, and a
# path that misses loses the vias with only a warning. The copy names every
# LEF by its full path.
set entries "<lef-files>$platform/lef/asap7_tech_1x_201209.lef</lef-files>"
set streams {}
foreach vt {L R SL} {
  append entries "<lef-files>$platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef</lef-files>"
  lappend streams $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}

# The top adds its macros: the partition's own GDS, and the SRAMs, whose
# kit view has no layout and stays an empty cell.
if {$level eq "bbc_top"} {
  foreach lef [list $platform/lef/fakeregfile_64x64.lef $project/build/bbc_channel/views/bbc_channel.lef] {
    append entries "<lef-files>$lef</lef-files>"
  }
  lappend streams $project/build/bbc_channel/final.gds
  set ::env(GDS_ALLOW_EMPTY) {fakeregfile_64x64}
}

set channel [open $platform/KLayout/asap7.lyt]
set technology [read $channel]
close $channel
regsub {<lef-files>.*</lef-files>} $technology $entries technology
set channel [open $::env(BUILD)/final.lyt w]
puts -nonewline $channel $technology
close $channel

exec klayout -zz \
  -rd design_name=$level \
  -rd in_def=$::env(BUILD)/final.def \
  -rd in_files=[join $streams] \
  -rd seal_file= \
  -rd out_file=$::env(BUILD)/final.gds \
  -rd tech_file=$::env(BUILD)/final.lyt \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
