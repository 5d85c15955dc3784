.. ============================================================================
.. 06_top_clock_tree.rst : the top's trunk, leaf trees and offsets
.. ============================================================================

==========================================
Run 06: the top's clock tree, five tries
==========================================

The top was placed again on the routed partition's views (func setup WNS
+173.5 ps at SS, hold -13.9 ps at FF with ideal clocks) and taken through
its clock tree with ``make -C flow LEVEL=bbc_top cts`` (eight threads). The
tree is built by flow/bbc_top/cts.tcl: a root buffer at the die's centre
line, one branch buffer a side and one shared buffer above each partition's
``core_clk`` pin, from which the partition's pin, the top's north leaves,
the port strip's registers and the channel's two SRAMs each take a feed
net. The builder then makes the leaf trees (``clock_tree_synthesis
-clk_nets``), and pads on the feed nets bring every branch to one target.
Each try is listed below with what it showed and what changed next.

1. **Leaves over the partitions.** With all of a channel's top registers,
   north region and port strip together, in one leaf tree, the top leaves
   reached 406 to 444 ps at SS against 304 ps at the partitions' registers,
   and the stage report then gave ``core_clk slow latency min 319.8 mean
   425.4 max 549.1 ps skew 229.3 ps``. The builder had put buffers over the
   partitions, where rows are blocked; legalizing moved them up to 63 um
   (``max displacement 62.9 u``). Timing repair also spent its time on
   ``gen_channel[3].u_irr_loop/real_step[16]/SI`` at -147 ps: chain hops
   between the strip and the north region timed at 1 ns. Fixes: the strip's
   registers get trees of their own, fed over the partition on M7; the flow
   SDC drops the functional clocks' setup to scan inputs (see below); pads
   go on whichever side of a channel is early.
2. **Slow constraint reads.** Reading the top's SDC after the tree took
   over ten minutes: ``at_mean_arrival`` was called once per scan port, and
   each call walks every register. The top's SDCs now measure each clock's
   mean once.
3. **Stale arrivals.** The first arrivals read after the tree came out up
   to 125 ps short (``pad core_leaf0: 1 buffers, 221.5 to 346.9 ps``), so
   the target was set from them and three channels got no pads. The tree
   script now marks delays stale after each change
   (``sta::delays_invalid``). Also, scan_clk's port net to the four ADC
   muxes had 643 ps of slew; it gets the long-wire repair.
4. **Pads overshoot.** A round of pads sized from the first pad's delay
   left cfg_clk 79 ps late; rounds now fill 70% of the gap.
5. **Balanced.** The last try met its target of 405 ps at SS, set by the
   SRAM branch plus its offset. Its balance table is listed below (ps,
   mean register arrival from the port; the partitions' figure is the pin's
   arrival plus the routed partition's own 129.8 ps at SS and 82.6 ps at FF).

=======  ======  ==========  ======  ========  ======  ======  ======
channel  corner  partition   pads    leaves    pads    SRAMs   offset
=======  ======  ==========  ======  ========  ======  ======  ======
0        SS      401.5       2       418.6     4       349.1   69.5
0        FF      239.8               245.3             231.3   13.9
1        SS      401.1       2       417.7     4       348.0   69.7
1        FF      239.5               244.9             230.3   14.7
2        SS      401.2       2       417.5     4       348.3   69.2
2        FF      239.5               244.8             230.7   14.1
3        SS      400.9       2       416.1     4       348.2   67.9
3        FF      239.2               243.3             230.5   12.8
=======  ======  ==========  ======  ========  ======  ======  ======

The strip trees came to 408.5 to 419.6 ps at SS, and cfg_clk's tree to
428.7 ps at SS and 247.9 ps at FF against 417.0 and 245.6 ps for all core
leaves. A pad is a BUFx4 of about 24 ps at SS, so branches land up to one
pad apart: the partitions' registers sit about 16 ps (SS) and 5 ps (FF)
before the top's leaves. The SRAM offset shrinks from 69 ps at SS to 14 ps
at FF, a third of what was planned; the SRAM inputs' hold at FF is then
left to hold repair.

After timing repair the stage report gave setup WNS +35.3 ps at SS, hold
WNS +7.4 ps at FF, TNS 0, 582 hold buffers (1.0% of cell area), SLVT 20.9%
and 57.5% of the rows. Its core_clk line, ``latency min 271.7 mean 417.4
max 422.2 ps skew 150.5 ps``, counts the partitions' clock pins with the
registers; over the top's own registers the spread is 382.0 to 422.2 ps.
The stage took 2,435 s, most of it in the pad rounds, each of which
re-times the design.

Scan inputs in the flow SDC
===========================

The flow SDC leaves ``scan_en`` free, so a chain hop is also timed on
core_clk at 1 ns. A setup-only false path from the functional clocks to the
scan flops' SI pins was added to the flow SDC (not to the sign-off SDCs,
where ``scan_en`` is held at 0 in func). Its pattern matches all 4,029 SI
pins of the placed top. Repair in the fifth try still reported
``u_axi_regs/s_axi_bvalid/SI`` at -17.4 ps as its worst endpoint, yet on
the saved database that pin's worst setup path is +8.7 ns, on scan_clk from
``scan_in[23]``; what repair was timing there is not known. Hold on those
pins is repaired as before.
