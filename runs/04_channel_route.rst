.. ============================================================================
.. 04_channel_route.rst : partition through clock tree, routing and GDS
.. ============================================================================

===================================================
Run 04: partition through clock tree, route and GDS
===================================================

The partition was taken from its placed database of run 02 through the
clock tree, global and detailed routing, the ECO stage, fill and GDS
(``make -C flow LEVEL=bbc_channel cts route eco finish``, eight threads).
The back-end scripts were committed with this record as they stood after
the run; a rebuild from the committed files has not been made yet, so the
figures below rest on that one run. The
sign-off command then judged the routed database in its timing and layout
groups (``signoff run signoff/bbc_channel.toml --only timing,layout``).
DRC and LVS (the decks group) and the logic group did not run, so the
partition is not signed off.

Flow figures
============

The figures that the flow's own stage reports give are listed in this
table.

=================================  =========================================
figure                             value
=================================  =========================================
core_clk insertion, SS / FF        mean 175.4 / 102.5 ps, skew 15.1 / 11.9 ps
adc_clk insertion, SS / FF         mean 137.2 / 80.5 ps, skew 1.7 / 1.7 ps
hold buffers                       530, 38.6 um^2, 0.9% of cell area
detailed-route violations          17 after the first passes, 0 at the end
antenna violations (router)        0 nets, 0 pins
func setup WNS after ECO, SS       +10.8 ps, TNS 0
func hold WNS after ECO, FF        +8.0 ps, TNS 0
cell area                          4,204.5 um^2, 59.8% of the rows
=================================  =========================================

Sign-off figures
================

Every check of the timing and layout groups passed: placement, grid,
routing, power, IR drop, corners, parasitics, slack, clocks, electrical,
sdc, constrained and exceptions (macros and antenna had nothing to judge,
since the partition holds no macro and ASAP7 has no antenna rules). The
figures of that run are listed in this table.

=================================  =========================================
figure                             value
=================================  =========================================
setup slack, func, SS / TT / FF    +40.8 / +93.1 / +121.3 ps
hold slack, func, SS / TT / FF     +28.2 / +14.7 / +8.0 ps
setup slack, shift, SS             +915.0 ps
hold slack, shift, FF              +8.0 ps
clock latency (core_clk, SS)       151.3 ps
clock skew                         34.9 ps
port skew                          26.1 ps
clock slew at TT                   23.7 ps
power, sustained workload          19.8 mW (clock 2.6 mW, leakage 0.08 mW)
static IR drop                     0.41% (2.9 mV), limit 1%
placed cells, cell area            28,337, 4,209 um^2
utilization                        60.4%
wire length, vias                  82,791 um, 242,899
router violations                  0
=================================  =========================================

The sign-off setup slack is 30 ps better than the flow's own figure after
the ECO, because sign-off extracts its own parasitics. Both clocks reach
their registers well inside the plan of 250 ps, and the skew of 35 ps is
inside the partition's plan of 60 ps.

Not run
=======

DRC and LVS on the GDS, gate-level simulation, equivalence, structure and
crossings did not run. No scheduled offset was applied. The top has not
been through its clock tree or routing.

.. image:: channel_routed.png

Rebuild with the committed scripts
==================================

The back-end stages were then rebuilt by make with the scripts of the commit
that adds this section (hold repair at global route with 15 ps of margin,
extraction in a session of its own, fillers of all three threshold voltages,
an ECO that reroutes nets the router cannot reach). The sign-off command's
timing and layout groups and its decks group (DRC and LVS) all passed on that
database. The figures that changed are listed in this table.

=================================  ================  ================
figure                             first build       rebuild
=================================  ================  ================
setup slack, func, SS              +40.8 ps          +28.9 ps
hold slack, func, FF               +8.0 ps           +11.1 ps
clock skew (sign-off, all modes)   34.9 ps           59.9 ps
hold buffers                       0.9% of area      3.8% of area
SLVT share                         not measured      19.5%
placed cells                       28,337            29,987
power, static IR drop              19.8 mW, 0.41%    20.3 mW, 0.41%
DRC, LVS                           not run           pass
=================================  ================  ================

The flow figure of +10.8 ps in the first table was the estimate at the tree
stage; the extracted figure after the ECO was +41.8 ps. The 59.9 ps skew is
that of scan_clk over both trees in shift; core_clk alone has 14.4 ps at SS.
