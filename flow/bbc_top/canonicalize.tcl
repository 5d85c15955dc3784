# ==============================================================================
# canonicalize.tcl : partition instances without parameters
# ==============================================================================

# The partition is hardened once at its default NTAPS. The front end writes
# that default onto each black-box instance, which the netlist readers of the
# later stages do not accept, so it is removed.
setparam -unset NTAPS t:bbc_channel
