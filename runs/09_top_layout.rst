.. ============================================================================
.. 09_top_layout.rst : the top's floorplan fix, route, ECO and GDS
.. ============================================================================

===========================================
Run 09: the top from placement to GDS
===========================================

The top was placed, given its tree, routed, repaired and filled with the
flow's stages (``make -C flow LEVEL=bbc_top``): the floorplan, grid and
placement with the scripts of commit f702ba7, the tree and route likewise,
and the ECO and finish with those of commit d26e79f, which the database
of the recorded run comes from. The floorplan, grid and placement stages
and the ECO's second try were started by hand with the recipes' own
command lines, six threads for placement and eight for the rest. It
answers run 08, whose global route left 9,166 overflowed edges.

Floorplan and placement
=======================

Two changes, both from run 08's diagnosis:

- **Port strip.** A placement blockage of 10% density covers the strip
  under the partitions (flow/bbc_top/floorplan.tcl). Global placement
  keeps the top's logic out of it; flow/scripts/place.tcl removes every
  blockage of partial density right after global placement, so that the
  taps' check, buffering and legalization see the strip's rows free (run
  08's trial kept the blockage and failed ``DPL-0004``). After placement
  the strip holds only port cells: 129 ``u_packer`` cells, 197 port
  buffers, two cells of each ADC clock mux and two long-wire buffers. In
  run 06 it held 387 registers, most of them IQ-loop logic.
- **North region.** Sized for 45% of its free rows instead of 55%, the
  north region is 36.99 um high instead of 31.05 um. The top's outline is
  now 281.232 x 167.994 um (core 279.072 x 165.780 um, die area
  47,245.3 um2), against 281.232 x 162.054 um when RTL freeze was first
  declared; see the README.

Placement then reported ``slow setup WNS 161.9 ps`` and ``fast ... hold
WNS -13.9 ps`` with ideal clocks, 45.6% of the rows filled.

The stripped-down global route of run 08 (three rounds of overflow
removal, congestion allowed) on this placement left only vertical
overflow, ``M3 ... 6206`` and ``M5 ... 214`` edges, all on the nets from
the packer's output registers to the strip's port buffers. With the
stock fifty rounds the same placement reached no overflow after four
extra rounds, in 47 s (``Total wirelength: 261368 um``): the router takes
those nets down the channels between the partitions. The top's route
settings went back to fifty rounds without ``-allow_congestion``.

The plan draws each channel's output slice over its partition on M7; the
router put 1,057 um of wire on M7 in all and took the slices down the
channels on M3 and M5 instead.

Clock tree
==========

flow/bbc_top/cts.tcl now sizes each round of pads from the last measured
delay a pad (24 ps at first) and stops within half a pad of the target,
instead of one pad a round and a 6 ps tolerance. The stage took 1,524 s
against 2,435 s in run 06. Balance at SS and FF (ps, mean register
arrival; the partitions' figure is the pin's arrival plus the routed
partition's own latency):

=======  ======  ==========  ======  ========  ======  ======  ======
channel  corner  partition   pads    leaves    pads    SRAMs   offset
=======  ======  ==========  ======  ========  ======  ======  ======
0        SS      405.8       2       399.5     3       329.0   70.4
0        FF      241.9               233.8             219.1   14.6
1        SS      405.5       2       402.2     3       328.8   73.4
1        FF      241.6               235.3             218.9   16.5
2        SS      405.4       2       403.4     3       328.4   75.0
2        FF      241.5               235.9             218.6   17.3
3        SS      405.1       2       397.9     3       328.2   69.7
3        FF      241.1               232.3             218.4   13.9
=======  ======  ==========  ======  ========  ======  ======  ======

The target, 409.0 ps, came from the SRAM branch plus its 80 ps offset.
No register is left in the port strip, so no strip tree was built. The
cfg tree took 11 pads to 400.3 ps at SS against 401.2 ps for the core
leaves. After repair the stage report read ``slow setup WNS 24.2`` and
``fast ... hold WNS 7.9``, 506 hold buffers (0.9% of cell area) and SLVT
21.0%.

Route
=====

Global route: no overflow (``Total 2624278 366688 13.97% 0 / 0 / 0``,
269,182 um, 41 s). On global-route parasitics the trunk read slower than
at the tree: the shared buffers' inputs came to 198 to 217 ps at SS
against about 175 ps, since ``core_trunk`` carries 44.9 fF of wire, about
255 um of route for 145 um between its buffers. The partitions and the
top's leaves of one channel moved together, so each channel stayed
balanced; channels 2 and 3 ran about 20 ps behind channels 0 and 1, and
the cfg tree, which has no trunk, about 50 to 70 ps ahead of the core
leaves. Hold repair then read ``Found 1707 endpoints with hold
violations`` (``fast ... hold WNS -65.4``) and added 1,706 hold buffers;
afterwards ``hold buffers 2212 161.3 um2, 3.7% of cell area``, setup WNS
+32.7 ps at SS, hold +2.6 ps at FF.

Detailed route took 4,329 s of the stage (eight threads, 14.4 GB): 9,872
violations after the first pass, 1,098 after the second, then two from
the fourth on, ``Lef58EolKeepOut`` on M4 at the west edge of channel 1's
east SRAM, where ``gen_channel[1].u_hist/bank1_read_data[1]`` ends an M4
wire between the pins of two unconnected SRAM outputs
(``rdata_out[44]`` and ``[45]``). On the extracted parasitics
(flow/scripts/extract.tcl) the stage read setup WNS +37.8 ps at SS and
hold WNS +5.8 ps at FF, core_clk ``latency min 302.7 mean 428.9 max
455.8 ps`` at SS over the top's clock pins, SRAMs included.

Net names
---------

Reading route.spef back gave ``STA-1652 ... pin sram_clock1:32 not
found`` for 30 nets: the top's tree names each of its buffers like the
net it drives, and the reader takes a node ``NAME:N`` of such a net for
pin N of the instance. Those nets' parasitics were read in part in the
route and ECO stages. flow/scripts/finish.tcl now gives such a net the
suffix ``_net``; the final database has no such pair, and its SPEF reads
back whole.

ECO
===

The first ECO try (scripts of commit f702ba7) added 49 buffers on 50 slew
misses and 2 hold buffers, and re-routed 104 nets; its detailed route then
met the same two markers in its first round and four (the same two,
reported twice) in its second, and it was stopped in its third. The
second try (commit 581345d) put an M4 obstruction in front of an
unconnected macro pin that a marker names, for the remaining rounds: its
second round met the same markers at the same places, as if the router
had not seen the obstructions, and it was stopped in its third. Each
round took about 25 minutes, most of it the router's full first passes.
The third try (commit d26e79f) reads the route stage's own marker report
before its first round, so that the marker nets lose their wires with
the changed nets and the obstructions stand before the router first loads
the design; they are removed before the database is written. Its repair
was the first try's (``Inserted 49 buffers in
50 nets``, ``Inserted 2 hold buffers``); ``eco: 107 nets to route again,
3 of them named by the route stage's markers``. Its one detailed route
went from 2,643 violations to 82, 79 and then ``Number of violations =
0``, and the stage took 2,302 s. flow/scripts/finish.tcl then wrote the
flow's own final.odb and final.gds (``finish: 30 nets renamed apart from
instances of the same name``). Every ECO try read the tree's 30 nets in
part (see Net names), so this repair saw their parasitics in part too.

Whole sign-off run on the route stage's database
================================================

With no ECO database, the route stage's database went through
flow/scripts/finish.tcl in a scratch folder (fill, the net renaming, GDS;
``finish: 30 nets renamed apart from instances of the same name``), and
its final.odb and final.gds were put in build/bbc_top/ by hand for one
whole run of ``signoff run signoff/bbc_top.toml -j 8``, both modes. The
committed flow does not build this database: it leaves out the ECO's 49
slew buffers and 2 hold buffers. The run was not recorded
(runs/signoff.csv has no top row). Its verdicts:

===========  ================================================================
check        verdict
===========  ================================================================
lock         PASS, 2 of 2
placement    PASS, 4 of 4
size         PASS, 2 of 2
grid         PASS, 7 of 7
design       PASS, 14 of 14
structure    FAIL, 4 of 6: ``2 constant outputs not listed ...: s_axi_bresp[0],
             s_axi_rresp[0]`` and ``4 unread inputs ...: s_axi_araddr[0],
             s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]``. Both are
             as section 4.1 of the interface specification has them (OKAY
             and SLVERR only; address bits [1:0] ignored), and are now listed
             under [[allow]] in signoff/bbc_top.toml.
equiv        PASS, 6 of 6 (compared with scan_en = 0)
parasitics   PASS, 3 of 3
electrical   FAIL, 7 of 13: ``slew/func/SS: 50 pins over; worst
             u_packer/_0969_/A 0.4444 ns (at most 0.32)``, and likewise at TT
             (45) and FF (36) in both modes: the packer's nets down the
             channels to the port strip. The ECO's repair_design found the
             same 50 nets and buffered them; this database does not have
             those buffers.
slack        PASS, 36 of 36: func setup +37.8 ps at SS, func hold +9.2 ps at
             FF, shift hold +1.8 ps at FF (timing/MODE/CORNER/sta.tsv)
corners      PASS, 11 of 11
macros       PASS, 11 of 11
crossings    FAIL, 1 of 2: ``10 crossings with no [[crossing]] entry``: the
             core and cfg reset ports into their synchronizers, the ADC reset
             ports into the partitions, and the partitions' constant
             ``sts_fill[4]`` into the register read mux. Each now has an
             entry in signoff/bbc_top.toml.
coverage     PASS, 3 of 3
exceptions   PASS, 3 of 3
constrained  PASS, 19 of 19
clocks       PASS, 13 of 13
sdc          PASS, 28 of 28
bench        PASS, 21 of 21
gatesim      PASS, 24 of 24
routing      FAIL, 5 of 6: ``rules/Lef58EolKeepOut/M4: 2``, the two router
             markers
rtl          PASS, 6 of 6
power        PASS, 9 of 9 (the partitions and SRAMs as their views and
             power.macro_mw state them, so an estimate)
lvs          PASS, 7 of 7 (ASAP7 has no LVS deck: the command traced metal
             and vias to the cells' pins)
ir           FAIL, 0 of 2: ``drop/VDD: 2.2389 % (at most 2)`` and
             ``drop/VSS: 2.2714 %``, at ``gen_channel[0].u_hist/u_bank0/u_sram
             (7.636, 144.96)``, with the supplies on the 27 M7 pin shapes of
             each net
mutants      PASS, 2 of 2
drc          PASS, 3 of 3, in 2,324 s: ``the deck ran on 99 of the die's 493
             windows``, and ``40332 markers lie in 17 rules that stock blocks
             break too, and are not judged``
levels       FAIL, 0 of 1: ``bbc_channel: no run of its own has judged this
             GDS``. The partition's GDS had been written again at 10:32 by
             its finish stage (flow/scripts/finish.tcl changed): the same
             database, but a new file, which run 05 had not judged.
goals        PASS, 1 of 1
record       ERROR: ``runs/signoff.csv has no row for bbc_top``, since the
             run was made without --record
===========  ================================================================

The last line read ``SIGNOFF FAIL bbc_top (not signed off): 23 passed;
failed: structure, crossings, routing, ir, electrical, levels, record``,
with the figures ``die_area_um2=47245``, ``cell_area_um2=4315.7``,
``wire_length_um=2.1304e+05``, ``power_mw=71.776``,
``setup_slack_ns=0.037801`` and ``hold_slack_ns=0.001766`` (the worst hold
over both modes, in shift at FF).

Not applicable: rebuilt, frozen, antenna (the kit has no antenna rules),
faults.

The IR miss sits at the west end of channel 0's SRAM pair, the farthest
SRAM from the die's centre, which the top's grid feeds from M7 through
0.12 um M5 straps at a 5.4 um pitch into the SRAMs' M4 pins. Each SRAM
draws its 2.0 mW (power.macro_mw) through those straps.

Own checks on the same database
===============================

The route stage's database was also read by the project's own checks, with
the flow's netlist (flow/scripts/netlist.tcl) and extraction
(flow/scripts/extract.tcl, ``STAGE=final``) written in the scratch folder.
The extraction read back whole (no ``STA-1652``) and gave setup WNS +37.8
ps at SS and hold WNS -11.0 ps at FF (TNS -19.4 ps) in func mode: with the
tree's nets whole, the ECO that this database lacks would have had hold to
repair, which its first try, reading the tree's nets in part, did not see
(2 hold buffers).

- Level targets (scripts/level_targets.sh, LEVEL=bbc_top): ``level_targets
  bbc_top: 24 passed, 0 failed``. SLVT 19.9% of 33,716 cells; hold buffers
  3.74% of cell area (scan 2.08%, core and cfg paths 1.10%, SRAM inputs
  0.38%, partition boundary 0.19%); core_clk insertion 483.7 ps and skew
  45.3 ps at SS, 306.1 ps and 38.2 ps at FF, over the top's 3,759
  registers; starting utilization 8.74% of the core, 27.49% of the core
  less macros. The offsets table is in the specification, section 4.6.
- Flat timing (scripts/flat_timing.sh, the four partitions' routed
  netlists and SPEF linked in): func passes at SS, TT and FF (setup +71.7
  ps at SS, hold +9.3 ps at FF, core_clk skew over all registers 49.3 ps
  at SS, 41.1 ps at FF). Shift fails hold at every corner: ``FAIL  hold
  shift slow WNS -145.6 ps, TNS -7713.5 ps``, worst from
  ``u_channel2/u_sample_fifo/write_gray[1]`` to its synchronizer's first
  stage. At FF the partition's adc_clk registers see scan_clk at 139 ps
  (the ADC test mux's output at 84 ps) and its core_clk registers at 330
  ps (the core trunk). The partition alone passes shift hold (run 05),
  since its own two clock ports carry one clock; at the top they are 150
  ps apart. This is review finding R12; the fix is delay on scan_clk's
  branch to the four ADC muxes.
- Scan shift (scripts/scan_shift.tcl on the top's netlist with the
  partitions'): ``scan shift: 24 chains, 24 pass, 0 fail, 1453 shifts of a
  192-bit pattern``, ``SCAN SHIFT PASS``.
- Four-state (scripts/four_state.tcl): ``four state: 8 control outputs, 0
  unknown in the window from 207.5 to 464.1 ns``, ``FOUR STATE PASS``.

The fault targets of these checks were not run again in this run.

Whole sign-off run on the flow's final database
===============================================

``signoff run signoff/bbc_top.toml -j 8 --record``, both modes, on the
final.odb and final.gds that ``make -C flow LEVEL=bbc_top finish`` built
with the scripts of commit d26e79f, and with the new [[allow]] and
[[crossing]] entries. Before it, the partition's whole run was made again
(``SIGNOFF PASS bbc_channel: 26 passed``, the same 15 figures in
runs/signoff.csv), since its GDS had been written again; that answers the
levels check.

Against the first run: structure (``7 of 7``, the 2 constant outputs and
4 unread inputs listed), crossings (``6 of 6``) and routing (``6 of 6``,
the two markers gone) now pass; slack passes, with func setup +26.1 ps at
SS, func hold +9.8 ps at FF and shift hold +2.6 ps at FF
(timing/MODE/CORNER/sta.tsv). The worst paths are excerpted in
runs/bbc_top_paths.txt (written by scripts/path_excerpt.py).

Electrical still fails, on fewer pins but a
worse one: ``slew/func/SS: 34 pins over; worst u_packer/_0912_/A 0.5253 ns
(at most 0.32)``, 20 at TT and 17 at FF. ``u_packer/_0912_`` is an
INVx1 in the port strip at (101.5, 1.35) um, driven by the ECO's long-wire
buffer ``u_packer/wire6476``, a BUFx2 at (101.4, 130.1) um in the north
region, across the height of partition 1: the ECO's repair_design timed
the nets that it had just made on wire-load estimates (``EST-0027 no
estimated parasitics. Using wire load models``), so it sized the
buffers for much less wire than the router gave them. IR drop fails as
before (2.24% and 2.27%): the ECO does not touch the grid.

On the final database the project's own checks gave: level targets
``level_targets bbc_top: 24 passed, 0 failed`` (SLVT 19.9% of 33,767
cells, hold buffers 3.74% of cell area in 2,214 buffers, core_clk insertion
483.9 ps and skew 46.6 ps at SS, every SRAM offset within 120 ps, the
largest -91.8 ps at SS); scan shift ``24 chains, 24 pass, 0 fail``; four-state
``8 control outputs, 0 unknown``. The flow's own extraction read setup WNS
+26.0 ps at SS and hold WNS -8.5 ps at FF on one endpoint, where sign-off
reads +9.8 ps. Flat timing (``make flat-timing``) on this database gave
func setup +71.8 ps at SS, hold +9.3 ps at FF and core_clk skew over all
registers 50.6 ps at SS, and missed shift hold as before: ``FAIL  hold
shift slow WNS -145.8 ps, TNS -7621.8 ps``, -126.5 ps at FF.

The run ended ``SIGNOFF FAIL bbc_top (not signed off): 26 passed; failed:
ir, electrical, levels``, in 2,156 s for its DRC (``the deck ran on 99 of
the die's 493 windows``), with the figures ``cell_area_um2=4319.5``,
``wire_length_um=2.1294e+05``, ``power_mw=71.77``,
``setup_slack_ns=0.026057`` and ``hold_slack_ns=0.002625``, now the top's
rows in runs/signoff.csv. Levels failed with ``bbc_channel: no run of its
own has judged this GDS``: the partition's run, made again at the same
time, empties its folder first and had not written its report when the
top's run began. Its report (PASS) names the same GDS (sha256 5409116e...),
and ``signoff run signoff/bbc_top.toml --only levels`` afterwards gave
``PASS  levels       1 of 1 items passed``. The pending list now carries
the two misses that stand, bbc_top:electrical and bbc_top:ir, which this
run read before they were written, so it printed them as failures, not as
open items.

Next: size the packer's long-wire buffers on routed parasitics (repair at
the route stage with a slew margin, or an ECO that times new nets on
estimated wires); widen or densify the M5 straps over the SRAMs, or add
M7 supply pins near the west SRAMs; delay scan_clk's branch to the ADC
muxes by about the core trunk's delay (R12); name the top's tree nets apart
from their buffers in flow/bbc_top/cts.tcl; then a whole run again.
