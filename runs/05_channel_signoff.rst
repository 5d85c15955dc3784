.. ============================================================================
.. 05_channel_signoff.rst : whole sign-off of the partition and its rebuild
.. ============================================================================

=================================================
Run 05: whole sign-off of the partition, rebuilt
=================================================

Rebuild from a clean clone
==========================

Commit 337969d was cloned into an empty folder with an empty build folder,
and ``make -C flow LEVEL=bbc_channel views`` rebuilt the partition from
synthesis to its routed views (six threads up to placement, eight from the
clock tree on). The synthesis netlist, the placed, clock-tree, routed, ECO
and final databases and all three timing views and the LEF came out byte for
byte equal to those of run 04's rebuild. Only the SPEF differs, in its
header's date. The stage times were 161 s for the clock tree, 1,854 s for
routing, 99 s for the ECO and 33 s for fill and GDS.

First whole run
===============

``signoff run signoff/bbc_channel.toml`` on that database gave SIGNOFF FAIL
with 24 checks passed and three failed:

- structure: ``constant_output: 1 constant outputs not listed under
  [[allow]]: sts_fill[4]``. The fill status is five bits wide, room for a
  16-entry FIFO, and the FIFO has 8 entries, so its top bit stays low. It is
  now listed under ``[[allow]]`` with that reason; the port width stays as
  the interface specification gives it.
- crossings: ``unlisted/func: 134 crossings with no [[crossing]] entry``.
  The Gray pointer and the write side's active flag (synchronizer), the ADC
  reset port (reset) and the FIFO words read in RUN (qualified) are now
  listed. Synthesis keeps one register for the Gray pointer's top bit and the
  binary pointer's, so ``write_pointer[3]`` is named too.
- record: no row in runs/signoff.csv yet.

Second whole run
================

``signoff run signoff/bbc_channel.toml --record`` (four jobs) on the same
database gave **SIGNOFF PASS bbc_channel: 26 passed**, with frozen, macros,
antenna, rebuilt, levels, goals and faults not applicable, and wrote the
figures to runs/signoff.csv. The run took 1,341 s, most of it in DRC and
mutants. Its figures are listed in this table.

=================================  =========================================
figure                             value
=================================  =========================================
setup slack (worst, all modes)     +28.9 ps
hold slack (worst, all modes)      +11.1 ps
power, sustained workload          20.3 mW
cell area, core area               4,329.3 um^2, 7,027.3 um^2
die area                           7,420.5 um^2
wire length                        84,076 um
timed endpoints, exceptions        15,527, 10 (46 endpoints)
synthesized cells                  27,395
=================================  =========================================

The checks that ran for the first time here all passed: gate-level
simulation (24 items), equivalence of the final netlist with the synthesis
netlist (compared with ``scan_en`` = 0), the final netlist against the RTL,
crossings, structure, coverage and mutants on the final RTL.
