.. ============================================================================
.. 08_top_route.rst : the top's first global and detailed route
.. ============================================================================

===================================
Run 08: the top's first route
===================================

The top's clock-tree database of run 06 went into the routing stage
(flow/scripts/route.tcl with flow/bbc_top/route.tcl: signals on M2 to M7,
clocks on M5 to M7, eight threads).

First try: fifty rounds of overflow removal
===========================================

Global routing needed 26 of its 50 extra rounds and 13 minutes
(``Global routing runtime = 00:13:09``) to reach no overflow, with 347,315 um
of wire. On its parasitics the stage report then read ``slow setup WNS
-708.4 TNS -37483.7 ps hold WNS -224.5`` and ``fast ... hold WNS -228.6 TNS
-79857.1 ps``, and repair started on ``scan_out[14]``. The try was stopped.

A diagnostic session, not kept as a script, routed the same database with
three rounds and ``-allow_congestion``: core_clk setup +19.9 ps at SS, the worst hold -20.3 ps at FF, every clock tree balanced as in run 06.
The fifty rounds had bought their last overflow with detours long enough to
cost 700 ps.

Second try: three rounds, overflow left to the detailed router
==============================================================

With ``-congestion_iterations 3 -allow_congestion`` the global route left
9,166 overflowed edges, at most 3 on any one (M2 119, M3 5,338, M4 841, M5
2,589, M6 279, M7 none), and the stage report read setup WNS +19.9 ps at SS
and hold WNS -20.3 ps at FF (TNS -173.6 ps). Hold repair to the 15 ps
margin then added about 950 buffers; it stopped on
``u_core_access/clear_phase_error/D`` at +1.7 ps. The incremental global
route after repair had not finished when this record was written.

Where the overflow is
=====================

The congestion report (build/bbc_top/logs/congestion.rpt) lists horizontal
overflow almost only in the north region between x = 124 and 156 um, the
16 um column between channel 1's east SRAM and channel 2's west SRAM that
holds ``u_axi_regs``, ``u_core_access`` and ``u_pps_frame``. Each SRAM
blocks M1 to M4 over its whole 28 um height, so horizontal wires can cross
the SRAM columns only on M6, and the register bank's nets to all four
channels converge in that column. M7 carries 0.9% of its capacity: the
router keeps the north-south wires in the channels between partitions.

Next
====

The floorplan is to open that column: the top's north region gets its
height from a 55% fill of the rows beside the SRAMs, which leaves the centre
column near 70% once the tree and repair buffers are in. The choices are a
taller north region, a wider centre column (channels 1 and 2's SRAMs moved
outward), or a placement density cap over it. The top has not reached
detailed routing or GDS in this run.
