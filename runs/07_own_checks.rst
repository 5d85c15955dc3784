.. ============================================================================
.. 07_own_checks.rst : the project's own checks on the routed partition
.. ============================================================================

==================================================
Run 07: own checks on the routed partition
==================================================

The project's own checks ran on the partition's routed database of run 05
(commit c2f19c7 scripts), each from make, and each fault target on its bad
input. All passed, and every fault target saw its check fail with the
expected line.

===============================  =======  ===============================================
target                           time     result
===============================  =======  ===============================================
targets LEVEL=bbc_channel        118 s    9 passed, 0 failed
scan-shift LEVEL=bbc_channel     49 s     5 chains, 5 pass, 1,130 shifts of a 192-bit
                                          pattern
four-state LEVEL=bbc_channel     53 s     3 control outputs, none unknown from 207.5 to
                                          464.1 ns (core reset released at 64 ns)
targets-fault                    111 s    refused 35% SLVT (8 passed, 1 failed) and a
                                          missing database
flat-timing-fault                40 s     refused a core_clk leaf made 200 ps late and a
                                          missing netlist
scan-shift-fault                 50 s     refused chains 0 and 1 with swapped links
four-state-fault                 65 s     refused ``smp_valid`` with its register's D
                                          input left open
===============================  =======  ===============================================

The level figures are listed in this table.

==============================  ============================================
figure                          value
==============================  ============================================
SLVT share                      19.5% of 29,987 cells (limit 28%)
hold-buffer area                3.78% of cell area, 2,244 buffers (limit 8%):
                                scan 2.95%, ADC inputs 0.17%, crossings in
                                shift 0.03%, other core paths 0.64%
starting utilization            57.88% (placed, taps aside; plan 58%)
core_clk insertion, SS/TT/FF    159.8 / 119.6 / 97.7 ps (limit 350, plan 250)
core_clk skew, SS/TT/FF         14.4 / 12.8 / 12.2 ps (limit 80, plan 60)
scheduled offsets               none at this level
==============================  ============================================

Flat timing of the partition alone (``scripts/flat_timing.sh`` with
``TOP=bbc_channel``) gave the sign-off command's slack at every corner:
func setup +28.9 / +90.4 / +119.0 ps and hold +35.3 / +19.7 / +11.1 ps at
SS / TT / FF, and shift hold +11.1 ps at FF.
