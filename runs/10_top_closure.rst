.. ============================================================================
.. 10_top_closure.rst : the top's IR, slew and shift-hold misses of run 09
.. ============================================================================

==============================================
Run 10: closing the top's misses from run 09
==============================================

Run 09's whole sign-off of the top failed IR drop (2.24% against 2%) and
electrical (34 pins over the 320 ps slew limit at SS), and the project's
flat timing missed shift hold by 145.8 ps at SS (R12). Each was traced on
run 09's databases first, with the probes below, and the fixes went into
one run of the flow from the grid stage on (``make -C flow LEVEL=bbc_top
finish views netlist handoff``, scripts of commit ebbd2f5, six threads for
placement and eight for the rest). Its ECO was then run a second time with
the scripts of commit 9c414ab (run 10b below).

Probes on run 09's databases
============================

IR drop
-------

The worst node was channel 0's west SRAM (7.636, 144.96), at 2.24%, with
every node around it under 0.6%. The SRAM's supply pins are 18 M4 rails of
each net across the 8.36 um macro; the core grid's 5.4 um pitch left one M5
strap of each net over it (``VDD M5 6972 131433 6972 166613``). Run 09's
final database was regridded in a scratch session with the SRAMs given M5
straps of their own at a 2.16 um pitch, and the sign-off's own drop
analysis (its ``ir/VDD.tcl`` and ``ir/VSS.tcl``, database path changed) run
on it: ``Worstcase IR drop: 8.11e-03 V``, ``Percentage drop : 1.16 %``
(VDD) and 7.60e-03 V, 1.09 % (VSS), against 1.57e-02 V, 2.24 %. The new
straps replace the core grid's over each macro; the core straps beside it
are unchanged. flow/bbc_top/grid.tcl has them now.

Slew
----

The worst pin, ``u_packer/_0912_/A`` (525 ps at SS), is an INVx1 in the
port strip (y = 1.35 um) driven by ``u_packer/wire6476``, a BUFx2 that the
ECO's ``repair_design`` had inserted and legalizing had moved to the north
region (y = 130.14 um). Its net ran down the channel between partitions 0
and 1 on M3 (``M3 ( 74529 1431 ) ( * 129753 )``), with 27 um of M2 at each
end. In the sign-off's SPEF it had one segment of 4,015 ohm, 38.7 fF in all
and 12.3 and 12.2 fF of coupling to two neighbours. With the driver swapped
in a scratch timing session the slew at the pin stayed over the limit
(rise / fall at SS, ps):

========  ==============
driver    slew
========  ==============
BUFx2     525.3 / 491.3
BUFx4     455.8 / 439.8
BUFx6f    432.6 / 421.9
BUFx12f   410.9 / 405.8
BUFx16f   406.0 / 402.9
========  ==============

No buffer can stand between the north region and the strip, and the 130
nets between them all ran down the channels or the partitions' free
edges on M3 and M5; M7, which the plan gives the output bus, carried
1,057 um in all. Global routes of run 09's tree, each counting those 130
nets by the layers of their guides at mid-height:

=====================================================  =======================
setting                                                nets at mid-height
=====================================================  =======================
run 09's                                               none on M7 (M3 and M5)
channels and free edges without M3/M5, 1.08 um in      86 on M7, 32 M3, 12 M5
the same, 1.7 um into the partitions                   104 on M7, 21 M3, 5 M5
and M3/M5 obstructions in the die's margins            130 on M7
=====================================================  =======================

The region adjustment missed the die's first and last gcell columns, hence
the obstructions, which stand only for the global routes and go before
detailed routing (flow/bbc_top/route.tcl).

Shift hold (R12)
----------------

In run 09's flat shift path at SS, scan_clk reached channel 2's ADC mux
output at 151.6 ps (through ``load_slew4181`` and ``wire4180``) and the
partition's core tree root at about 384 ps through the core mux and the
trunk. The partition alone, timed in shift with its adc_clk port clocked
early or late (``set_clock_latency -source`` on the port, flat_timing.sh
with the partition as the top), bounds how far apart the two pins may be
(hold WNS, ps):

===============  =====  ======  ======================================================
adc_clk lag      SS     FF      worst hold endpoint at FF
===============  =====  ======  ======================================================
-40 ps           29.2   -18.3   ``u_sample_fifo/g_pointer_sync[1].u_sync/stage1`` (FIFO)
0                35.3   11.1    ``u_comp_fir/pairs[13][3]/SI`` (a chain link)
+40 ps           35.3   1.2     ``u_sample_fifo/memory[3][7]/SI`` from ``scan_in[4]``
+80 ps           4.1    -38.8   the same
===============  =====  ======  ======================================================

Measured in the flow, the branches came out unlike the final database:
placement estimates at the tree put the adc_clk pins between 16 ps behind
and 53 ps ahead of the core_clk pins at SS, and a global route with this
run's layers 41 to 118 ps ahead, where run 09's final database has them up
to 231 ps ahead. Run 09's route stage also read the trunk's nets in part,
as they were named like their buffers. So the pads go in at the ECO, on
the route stage's extracted parasitics: a feed buffer in front of each ADC
mux's scan input, then BUFx4 pads until scan_clk reaches the adc_clk pin
20 ps after the core_clk pin at FF. Set at SS instead, on run 09's routed
database, the pads left the adc_clk pins 6 to 12 ps ahead at FF, as the
pads' delay grows 1.7 times from FF to SS and the trunk's 1.6 times.

Flow run
========

- Tree (1,488 s): as run 09's, ``balance target 409.0 ps at SS``, the cfg
  tree 11 pads to 400.3 ps against 401.2 ps; ``slow setup WNS 24.2``,
  ``fast ... hold WNS 7.9``, 506 hold buffers, SLVT 21.0%. The tree's nets
  now end in ``_net``; finish renamed none (``finish: 0 nets renamed``).
- Route (3,604 s): global route without overflow, M7 usage 9.06% (0.57%
  in run 09); ``Found 1672 endpoints with hold violations``, 1,601 hold
  buffers, then ``slow setup WNS 32.7``, ``fast ... hold WNS 4.5``, hold
  buffers 3.6% of cell area. Detailed route: 9,816 violations after the
  first pass, 595, 8, then ``route: 0 violations after detailed route``;
  17,513 um of M7. Extracted: setup +60.4 ps at SS, hold +6.9 ps at FF.
- ECO, first (run 10a, 1,875 s): scan_clk pads 5, 5, 7 and 7 (channels 0
  to 3), e.g. ``scan_clk channel 2 fast core_clk pin 201.6 ps, adc_clk pin
  128.7 to 226.4 ps (7 pads)``; ``Found 11 slew violations``, ``Inserted 10
  buffers in 11 nets``, one hold buffer; ``eco: 54 nets to route again``;
  detailed route 237, 71, 71, then 0 violations.

Whole sign-off of run 10a
-------------------------

``signoff run signoff/bbc_top.toml -j 8 --record`` on run 10a's final
database: ``SIGNOFF FAIL bbc_top (not signed off): 27 passed; failed: ir;
open: electrical``.

- ir: the drop passed, 1.16% (VDD) and 1.09% (VSS) at 152.9 mW; the
  check failed on ``nothing fails under the pending row bbc_top:ir: remove
  the row``, since signoff/pending still listed run 09's miss. The row is
  gone now.
- electrical: ``slew/func/SS: 9 pins over; worst u_packer/_0974_/A 0.4498
  ns``, then ``u_axi_regs/_3815_/B1 0.3339 ns``; one pin at TT and FF.
  ``u_packer/_0974_`` sits in the strip; its net was one of the 11 that
  the ECO split, with a BUFx2 (``u_packer/wire6354``) that legalizing put
  back in the north region, and the ECO's incremental route, which had no
  margin obstructions, took it down the die's east margin on M3
  (``M3 ( 280485 8559 ) ( * 127089 )``). Before the ECO the same net ran
  on M7 down the channel at x = 218.2 um, with 31 um of M6 at each end,
  2.6 kohm and 48.9 fF in the route stage's SPEF, behind a BUFx3; the
  global route's estimate had about 32 fF. The other eight pins are 2 to
  4% over the limit, on the AXI register file's nets.
- Passed: slack (func setup +60.4 ps at SS, func hold +10.3 ps at FF,
  shift hold +10.7 ps at FF), drc (99 of 493 windows), lvs, routing,
  levels, structure, crossings, and the rest.
- The power figure rose from run 09's 71.8 mW to 152.9 mW: this run counts
  each partition at the 20.27 mW of its own run (``each bbc_channel counts
  with the 20.27 mW of its own run``), which run 09's top run, made while
  the partition's own run was being repeated, did not have.

The run was recorded (runs/signoff.csv).

Own checks on run 10a
---------------------

- Flat timing (``make flat-timing``, 609 s): every mode and corner passes;
  shift hold +22.3 ps at SS and +10.7 ps at FF (-145.8 and -126.5 ps in
  run 09), func setup +67.8 ps at SS, func hold +10.3 ps at FF, core_clk
  skew over all registers 30.2 ps at SS (50.6 ps in run 09).
- Level targets: ``level_targets bbc_top: 24 passed, 0 failed``; SLVT
  20.0%, hold buffers 3.57% (2,108), core_clk insertion 453.0 ps and skew
  27.5 ps at SS; the SRAM offsets -77 to -95 ps at SS and -22 to -40 ps at
  FF.
- Scan shift: ``scan shift: 24 chains, 24 pass, 0 fail``.

ECO, second (run 10b)
=====================

Commit 9c414ab keeps the margins' obstructions for the ECO's incremental
global route too, and, after its first incremental global route, makes the
buffers that drive the nets to the strip BUFx12f (``eco: 129 drivers of
nets from the north region to the port strip became BUFx12f``, legalized
with every other cell locked) and repairs slew with a 10% margin (``Found
8 slew violations``, ``Inserted 4 buffers in 8 nets``) before the scan_clk
pads, which came out as in run 10a. The route stage's part of
flow/bbc_top/route.tcl did not change, so the route database was kept: its
checksum stamp was refreshed and the ECO rerun from it with make.

The ECO took 2,355 s (``eco: 300 nets to route again``; detailed route
567, 97, 2, 2, then 0 violations). Its scan_clk pads, at FF:

=======  ==========  ==============  =============  ====
channel  core_clk    adc_clk before  adc_clk after  pads
=======  ==========  ==============  =============  ====
0        199.9 ps    146.6 ps        216.4 ps       5
1        200.3 ps    146.1 ps        215.9 ps       5
2        201.6 ps    128.7 ps        226.4 ps       7
3        199.7 ps    128.3 ps        226.0 ps       7
=======  ==========  ==============  =============  ====

(at SS the adc_clk pins then run 53 to 63 ps after the core_clk pins).

Sign-off of run 10b
-------------------

First ``signoff run ... --only electrical`` (own folder): ``slew/func/SS: 1
pins over; worst u_packer/_0964_/A 0.352 ns``, 0.3411 ns at TT and 0.3356
ns at FF, in both modes. Its net leaves ``u_packer/place2779``, now a
BUFx12f at (260.2, 131.0) um, 26 um north on M5, runs 40 um west on M6 to
the channel at x = 219.7 um, down it on M7 and 40 um back east on M6 to the
INVx1 at (259.5, 1.35) um. The global route takes these nets to M7 in the
channels, not over the partitions' interiors, which leaves such runs on
M6; signoff/pending lists the pin. Then the whole run, recorded:
``SIGNOFF OPEN bbc_top (not signed off): 28 passed; open: electrical``.
Slack passes in both modes (func setup +60.4 ps at SS, func hold +10.3 ps
at FF, shift hold +10.7 ps at FF), IR drop 1.16% (VDD) and 1.09% (VSS) at
152.9 mW, drc on 99 of 493 windows, lvs, routing, levels, structure and
crossings; ``cell_area_um2=4329.6``, ``wire_length_um=2.1302e+05``. The
figures are in runs/signoff.csv and the worst paths in
runs/bbc_top_paths.txt.

Own checks on run 10b
---------------------

- Flat timing (578 s): every mode and corner passes. Shift hold +33.6 ps
  at SS, +19.7 ps at TT, +4.9 ps at FF (``u_channel1/u_sample_fifo/
  write_gray[1]`` to ``g_pointer_sync[1].u_sync/stage1``); func setup
  +109.1 ps at SS, func hold +10.3 ps at FF; core_clk skew over all 18,635
  registers 30.2 ps at SS, 26.0 ps at TT, 23.9 ps at FF; insertion 455.2 ps
  at SS.
- Level targets: ``level_targets bbc_top: 24 passed, 0 failed``; SLVT
  20.0% of 33,632 cells, hold buffers 3.55% (2,108: scan 2.05%, core and
  cfg paths 0.96%, SRAM inputs 0.38%, partition boundary 0.16%), core_clk
  insertion 452.2 ps and skew 27.2 ps at SS, SRAM offsets -77 to -94 ps at
  SS and -22 to -40 ps at FF (doc/spec.rst, section 4.6).
- Scan shift: ``scan shift: 24 chains, 24 pass, 0 fail, 1453 shifts of a
  192-bit pattern``.
- Four-state: ``four state: 8 control outputs, 0 unknown in the window
  from 207.5 to 464.1 ns``.
- The hand-off views of both levels were written (``make -C flow
  LEVEL=bbc_top ... handoff``): GDS, LEF, Liberty at three corners,
  netlist, SPEF and the SDC of both modes under build/LEVEL/handoff/.

Clean clone
===========

``make signoff`` on a clean clone of commit c40742d (build folder under
/var/cache, empty HOME), in parallel with the runs above. The first try,
of commit 5d275e4, had stopped after the partition's route stage (``No
rule to make target .../route.spef``), which commit c40742d mends. This
one rebuilt the partition and signed it off (``=== flow/bbc_channel: pass
(3260 s)``, ``=== signoff/bbc_channel: pass (813 s)``); its final.odb and
final.v equal the working tree's, byte for byte. The top then matched run
10's databases byte for byte from synthesis to route.odb (synth.v,
floorplan, grid, placed, cts and route databases), and its route.spef
differs only in its ``*DATE`` line. Its ECO and finish (commit c40742d has
run 10a's ECO) gave a final.odb equal to run 10a's byte for byte. The
partition's GDS equals the working tree's apart from its BGNLIB and BGNSTR
date records. The top's views, its sign-off run and the own checks of the
clone were still to run when this record was written.
