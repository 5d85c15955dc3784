# ==============================================================================
# read_views.tcl : technology, cell and macro views at both corners
# ==============================================================================

set level    $::env(LEVEL)
set project  $::env(PROJECT)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

# ------------------------------------------------------------------------------
# Physical views
# ------------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

if {$level eq "bbc_top"} {
  read_lef $platform/lef/fakeregfile_64x64.lef
  read_lef $project/build/bbc_channel/views/bbc_channel.lef
}

# ------------------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------------------

# The kit's tables carry arcs from output pins that the timer drops, and its
# fast RVT library lists the XOR and half-adder arcs unlike the slow one.
suppress_message STA 1212
suppress_message STA 1111

# The flow repairs at the slow and fast corners. A view of the partition is
# written with one corner loaded, typical too, as several corners in one
# session give every view the slow clock-to-output.
set corners {slow fast}
if {[info exists ::env(CORNER)]} {
  set corners $::env(CORNER)
}
set kit_corner [dict create slow SS typical TT fast FF]

define_corners {*}$corners

foreach corner $corners {
  set code [dict get $kit_corner $corner]
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
  }

  # The SRAM has one typical view, read at both corners and derated in the SDC.
  if {$level eq "bbc_top"} {
    read_liberty -corner $corner $lib_dir/fakeregfile_64x64.lib
    read_liberty -corner $corner $project/build/bbc_channel/views/bbc_channel_${corner}.lib
  }
}
