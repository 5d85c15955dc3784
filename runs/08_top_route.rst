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
route after repair then ran twelve rounds over 50 minutes without ending,
since the overflow over the partitions cannot be removed where it stands,
and was stopped.

Where the overflow is
=====================

The same three-round global route on the placed database, before the tree,
gave 8,467 overflowed edges, so the tree did not cause them. Sorted by
place (build/bbc_top/logs/congestion.rpt), they are of two kinds:

- Vertical, about 7,300 edges: 35 nets run straight over the partitions on
  M3 and M5, where the partitions' abstracts leave no capacity, one column
  of 193 edges each, from the port strip to the north region. They are
  nets of ``gen_channel[1]`` and ``gen_channel[2].u_irr_loop`` and of
  ``u_packer``: placement put part of the IQ loops' registers and logic in
  the port strip (run 06 counted 387 registers there, most of them not port
  registers). M7, free over the partitions, carries 1% of its capacity.
- Horizontal, about 730 edges, in the north region between x = 120 and
  160 um, the 16 um column between channel 1's east SRAM and channel 2's
  west SRAM that holds ``u_axi_regs``, ``u_core_access`` and
  ``u_pps_frame``. Each SRAM blocks M1 to M4 over its whole 28 um height.

Trial on a taller north region
==============================

In a scratch copy, the top's north region was sized for 45% of the free
rows instead of 55% (36.99 um high instead of 31.05 um, 45.6% of the rows),
placed again (setup WNS +143.2 ps at SS with ideal clocks) and routed
globally with the same three rounds. Horizontal overflow vanished (M2 0,
M4 1, M6 0 edges); the vertical overflow over the partitions stayed (M3
6,848, M5 856), as the strip's logic did. The two causes are separate, and
the taller region cures the first. The change is not in the committed flow.

A second scratch trial fenced every top cell but the output registers and
the ADC test muxes into the north region (an inclusive region). Global
placement ended with a wire length near six times that of the unfenced
run, and timing repair made no progress in eight minutes, so the trial was
stopped. The fence needs the port buffers and the strip's share of the
logic settled first.

A third scratch trial kept the taller north region and put a placement
blockage of 10% density over the port strip. Placement and repair ran, but
the closing check refused the strip's 146 tap cells under the blockage
(``DPL-0004 Placed in rows check failed (146)``), so no global route was
made; the blockage must leave the tap rows out or come after the taps'
check.

Next
====

Keep the top's core logic out of the port strip (a fence that holds only
the port registers, the ADC test muxes and the port buffers), so that only
the output bus crosses the partitions, and on M7; and open the centre
column (a taller north region, or channels 1 and 2's SRAMs moved outward).
The top has not reached detailed routing or GDS in this run.
