# ==============================================================================
# netlist_json.tcl : one synthesized top netlist, flattened, as JSON
# ==============================================================================

yosys -import

set platform $::env(FLOW_HOME)/platforms/asap7
foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_*.lib*] {
  read_liberty -lib $library
}
read_liberty -lib $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty -lib $::env(PROJECT)/build/bbc_channel/views/bbc_channel_slow.lib

read_verilog -sv $::env(NETLIST)
hierarchy -top bbc_top
setattr -mod -unset keep_hierarchy
flatten -separator /
write_json $::env(JSON)
