.. ============================================================================
.. 13_eco1.rst : ECO 1, INTEGRATION widened to 16 bits on release 1.0's top
.. ============================================================================

=================================================================
Run 13: ECO 1 on release 1.0's final top (INTEGRATION, 16 bits)
=================================================================

The change
==========

INTEGRATION grows from 8 to 16 bits (interface specification, section 4.3),
so one integration can span up to 65,535 PPS intervals. The RTL change is
eco/eco1/rtl.patch (axi_regs: the field, its byte-1 strobe and read-back;
pps_frame: the interval count, its target and end test; bbc_top: the wire
between them). The bench change is eco/eco1/tb.patch. Make applies both to
a copy under build/bbc_top_eco1/src; rtl/ and tb/ stay as released, and the
lock holds them.

The flow (flow/eco1.mk) synthesizes the patched copy with release 1.0's
settings, compares the two synthesized netlists register by register
(flow/bbc_top_eco1/cones.py), and applies the resulting edit list to
release 1.0's final database in rounds (flow/bbc_top_eco1/eco.tcl and
rounds.sh), each round timed on its own extraction. Fill, GDS, netlist and
parasitics come from release 1.0's own stage scripts, run on the ECO's
folder.

Build
=====

Run 13 ran in the working tree, not in a clean clone. Its build folder is a
copy of run 12's clean build (release 1.0's databases, netlists and
parasitics of both levels, unchanged: the top's final.odb md5 14c9839e...),
and the ECO's stages were made there by flow/eco1.mk. The first try ran the
scripts of commit 7b5b150, the second those of commit 7361fa2 without its
carrying of no-access nets, and the third those of commit 9f64554. The
fourth ran a form of commit 69b708f's placement that was never committed
(a fill limit of 70%, no reach, no rule check), the fifth commit 69b708f
and the sixth commit b554a11; the scratch trials of the repair ran the
scripts of the commit after b554a11 in its final or an earlier form, as
their paragraphs say. The
bench, mutants and coverage of the patched RTL ran at commit f9f3031
(bench 21 of 21; mutants 96.7% of all and 85% of control mutants by the
design's own bench alone, with the survivors of release 1.0, power.sv:91
and hist.sv:55; coverage 99.0% of lines and 95.3% of branches).

The edit list
=============

The netlists were flattened by Yosys and compared in Python. A register's
next state is the cone of its D input back to ports, register outputs,
macro pins and constants. 3,632 of 4,029 common registers have cones of
the same structure (cells by function, buffers passed through). The other
397 were simulated on 2,048 random leaf values (fair and skewed words);
379 agreed on every pattern and count as unchanged, and 18 differ. A cone
that reads an added register counts as changed whatever the patterns show
(the read-back of INTEGRATION[15:8] into ``s_axi_rdata[15:8]`` is hit by
one address in 1,024). The random screen is not a proof: the sign-off's
equivalence check proves the ECO's netlist against the patched netlist.

==========================  ==============================================
registers                   names
==========================  ==============================================
changed (18)                ``u_axi_regs/s_axi_rdata[15:8]``,
                            ``u_pps_frame/pps_count[7:0]``, ``pending``,
                            ``swap``
added (16)                  ``u_axi_regs/integration_length[15:8]`` (cfg),
                            ``u_pps_frame/pps_count[15:8]`` (core)
removed                     none
==========================  ==============================================

The new cones hold 1,090 gates in the patched netlist. A gate whose output
takes, on the same random leaf values, the values of a net of release 1.0's
netlist, and reads the same leaves, is not copied: the cone reads that net
in the database, by its name there. Constants are never matched. 536 gates
are copied, synthesis buffers left out.

First try, stopped
==================

The first try copied every gate of the new cones (874 without buffers)
and removed 438 dead cells; 1,422 nets were routed again. Detailed routing
stopped twice on DRT-1231 (no access point on
``gen_channel[2].u_power/usb_power[18]$_DFFE_PP_/SE`` and one more pin,
neither touched), and after their nets lost their wires it ended its 17
iterations with 490 violations, the same number for the last 13 of them:

==========================  ======
violation type              count
==========================  ======
Lef58EolKeepOut             196
Short                       124
Metal Spacing               96
Lef58SpacingEndOfLine       49
Lef58CutSpacingTable        24
Cut Short                   1
==========================  ======

They lay where the new cells had been legalized into the dense north
region, most of them on M2 beside the read mux of ``u_axi_regs`` and the
power sums of channel 1. The stage wrote no database (5,702 s).

Second try, stopped
===================

The second try copied only the logic that release 1.0 did not already
compute, matched on values alone (441 gates, 72 dead cells removed, 707
nets routed again), gave each new cell a free site on either side when it
was legalized, and let the nets named in the router's leftover markers
lose their wires for another pass, as release 1.0's ECO did. Detailed
routing met DRT-1231 on ``gen_channel[3].u_hist/valid_bits1[51]$_SDFFE_PP0P_/D``
again, its net lost its wires, and the second pass went 2,754, 750, 682,
363, 354 and 354 violations in its first six iterations.

Meanwhile the sign-off's equivalence check was run on the same edit list,
applied and placed but not routed (``ECO_LOGIC_ONLY``), and failed::

    FAIL  equiv        5 of 6 items passed, 137 s
        fail registers: 9 of 4045 registers' next states differ from the
        synthesised netlist: u_axi_regs.s_axi_rdata[10], ... and 4 more

The differing registers were ``s_axi_rdata[15:8]`` and ``pps_count[6]``.
A decode that is rarely set can agree with another net on all 2,048
patterns while it reads one more leaf, and such a net had been reused. The
route was stopped. A match now also needs the same set of leaves, which
leaves 536 gates to copy.

Third try: logic checks
=======================

With the leaves compared, the edit list adds 552 cells (536 gates and 16
flops) and removes 292 dead cells. On the edited and placed database,
before routing, the sign-off passed both logic checks that compare it with
its start and with the patched netlist
(``signoff run signoff/bbc_top_eco1.toml -D eco_build=build/eco1_logic
--only equiv,frozen``)::

    PASS  equiv        6 of 6 items passed, 98 s
        note: compared only with scan_en = 0
    PASS  frozen       7 of 7 items passed, 129 s
        note: placement: frozen.except allows 292 changes
        note: clock_tree: frozen.except allows 16 changes

The except list is the ECO's own record of the removed cells and the new
flops, written into the configuration by scripts/eco_except.py.

The new flops, each with the clock leaf of the nearest flop of its domain
and a place in that flop's chain just ahead of it (synchronizer stages
passed over):

==================================  =====  ===================================  ==================================
flops                               chain  ahead of                             clock leaf (sinks after)
==================================  =====  ===================================  ==================================
``integration_length[15:10,8]``     23     ``write_busy``                       ``clknet_leaf_3_cfg_clock`` (15)
``integration_length[9]``           23     ``read_toggle``                      ``clknet_leaf_7_cfg_clock`` (25)
``pps_count[15:11,8]``              21     ``pps_sample``, ``phase_error``,     ``clknet_leaf_36_core_leaf1_net``
                                           ``clear_phase_error``                (30)
``pps_count[10,9]``                 21     ``pending``                          ``clknet_leaf_0_core_leaf2_net``
                                                                                (15)
==================================  =====  ===================================  ==================================

The cfg flops lie 9.8 to 25.5 um from the flop whose leaf they share, the
core flops 1.0 to 3.1 um. The legalizer moved the new cells by 35.9 um at
most (2,428 um in all).

The other checks of the sign-off that need no routing passed on the same
database (``--only structure,crossings,gatesim,rtl`` and ``--only size``)::

    PASS  structure    7 of 7 items passed, 58 s
    PASS  crossings    6 of 6 items passed, 77 s
    PASS  rtl          6 of 6 items passed, 100 s
    PASS  gatesim      24 of 24 items passed, 322 s
    PASS  size         2 of 2 items passed, 46 s
    figures: synth_cells=31424

Gatesim ran every bench run, the pps run with its integration sequence
among them, on the patched netlist and on the ECO's netlist from three
random starts and from all ones.

The four-state simulation (``make four-state``) on that netlist passed:
``four state: 8 control outputs, 0 unknown in the window from 207.5 to
464.1 ns``.

The pin order check (scripts/pin_order.tcl) on that database against the
committed table passed: ``PIN ORDER PASS bbc_top: 363 signal pins and 2
supply pins as in doc/pin_order_bbc_top.rst``.

The scan shift simulation (``make scan-shift``, scripts/scan_shift.tcl) on
the netlist of that database, with the chain file that the ECO wrote,
passed: ``scan shift: 24 chains, 24 pass, 0 fail``. Chain 21 grew from 1,253
to 1,261 flops and chain 23 from 270 to 278; the other 22 are as in release
1.0.

==========  ===============  ===============
chain       release 1.0      ECO 1
==========  ===============  ===============
20          1,253 inverted   1,253 inverted
21          1,253 inverted   1,261 inverted
22          1,253 inverted   1,253 inverted
23          270 true         278 true
==========  ===============  ===============

Mutants and the reference model
===============================

The sign-off's mutant draw on the patched RTL (96.7% of all, 85% of control
mutants, by the design's own bench alone) put no mutant on a line that the
ECO changed, and its two survivors are release 1.0's (power.sv:91,
hist.sv:55). Two further draws with other seeds, run outside the sign-off
command's default, left one control survivor in axi_regs: ``write_ready``
inverted in the condition that loads ``write_value`` (axi_regs.sv, line
237 of the patched copy). The value it loads is the one the master holds
stable through its handshake, so no AXI transfer that keeps the protocol
shows it; no test was added, and it is listed. The bench's integration
checks use the bench's own register model, written from the interface
specification; the reference model's width parameter (model/top.py) was
compared with the patched RTL in a scratch simulation that is not part of
the project, so the bench does not yet check against the reference model
for this change.

Where the new cells stand
=========================

Each new cell started at the mean place of its placed neighbours, and
those means fall close together, since the new cones read the AXI block,
the frame counter and the power sums of all four channels. Of the third
try's 552 cells, 373 stand in four 10 by 10 um bins at x 130 to 150 um and
y 130 to 160 um. Measured against the area of the rows in each bin (an
earlier count against the whole bin's area gave 45 to 59%), the release's
own cells fill 57% of the north region's rows on average and 60 to 70% of
most of its 10 um bins; with the new cells the four bins reach 70 to 86%.
The first two tries' leftover markers lay in the same place.

The router's own rule check (``drt::check_drc``) over the new cells' area
of the placed, unrouted database also names the release's wires that the
new cells stand on: 180 shorts and 3 cut shorts in the fifth try's check,
most of them between an old net's M1 or V1 landing and a new cell's pin or
obstruction (``net:beat_data[35]`` over ``pps_count[11]``, for one). Such
a wire belongs to a net that the ECO does not otherwise touch, so nothing
asked the router to move it; in the first try 490 markers stood unchanged
through its last 13 iterations, the last 12 of which took no time. The same check
on release 1.0's final database over the same area, with its fillers,
gives 158 markers of other kinds (108 Lef58EolKeepOut, 27 Metal Spacing,
12 Lef58SpacingEndOfLine, 8 Corner Spacing, 3 Min Width) that its own
detailed route, which ended with none, did not report.

Fourth try, stopped
===================

The fourth try (commit 69b708f's placement in an uncommitted form: no
reach, a fill limit of 70% and no rule check) spread the 552 cells over 59 bins of 5 um,
the fullest at 70% of row area with padding, 17.6 um on average from their
mean places and 425 of them more than 10 um away, across the SRAMs of
channels 1 and 2. Its incremental global route of 936 nets had not ended
after 25 minutes (four passes over the dirty nets), against a few minutes
for the third try, and was stopped. Its congestion map was not read: the
incremental router's report counts only the rerouted nets (1.3% of the
resources in the third try), and a replay of the edits in a session of its
own rerouted no net, so the cause is not known.

Fifth try
=========

The fifth try (commit 69b708f) places each new cell in the nearest 5 um
bin within 10 um of its mean place that stays at or under 75% of its row
area with the cells' padding, else in the least full bin within that
reach: 47 bins, 202 cells over the limit, 7.3 um on average from the mean
place, 64 cells more than 10 um away; the legalized fill of those bins has
a median of 72.4%. The rule check over the placed cells' area then found
933 markers, and the 342 nets with wires named in them lost their wires;
990 nets were routed (932 of them by the incremental global route, which
ended in a few minutes). The detailed route went 4,049 and 397 violations
in its first two iterations, then met DRT-1231 on
``gen_channel[3].u_hist/valid_bits1[51]$_SDFFE_PP0P_/D`` again, as the
second try did, 70% of the way through its third iteration with 321
violations counted, and started over after that net lost its wires.

The second attempt counted 321 violations from the first percent of its
first iteration, went 4,371, 714, 604, 331 and then 321 for 13 iterations,
the last 12 of them taking no time. The 228 nets named in its markers lost
their wires, and the third attempt went 1,956, 423, 353 and then 321 for
14 iterations. Its report was the same as the second attempt's, marker for
marker, although the nets under them had been routed again: 123
Lef58EolKeepOut, 80 Short, 78 Metal Spacing, 24 Lef58SpacingEndOfLine, 15
Lef58CutSpacingTable and 1 Min Step, 240 of them on M2, in the bins at x
110 to 160 um and y 130 to 165 um. The reading of this: the router reads
the markers that the database holds at its start and keeps them, so the
321 were the first attempt's, carried into each later attempt; the first
try's 490 stood the same way after its own DRT-1231. The fourth attempt
was stopped. Each attempt had taken about 45 minutes.

Sixth try
=========

The sixth try (commit b554a11) clears the database's markers before each
detailed-route attempt and starts round 1 with the net of
``valid_bits1[51]`` already without wires (flow/bbc_top_eco1/access_nets.txt).
Placement and the rule check are the fifth try's (552 cells added, 292
removed, 933 markers, 342 nets losing their wires), and 991 nets were
routed; no cell of the start moved. The first attempt cleared the rule
check's 933 markers and went 4,055, 394, 288, 5, 1 and 0 violations in six
iterations (54 min). The reading above holds: with no marker carried in,
the route ended clean in one attempt.

Round 1's own extraction (flow/scripts/extract.tcl, read by
flow/bbc_top_eco1/violations.py)::

    eco 1 round 1, extracted: slow setup -523.1 hold -45.8 ps; fast setup
    191.8 hold -35.7 ps; 277 electrical violators

The setup misses are in the new cones: ``s_axi_rdata[8]``, ``[11]`` and
``[10]`` at -354.7, -339.6 and -273.9 ps (cfg_clk) and ``pps_count[10]``,
``[4]`` and ``[6]`` at -70.9, -52.9 and -52.3 ps (core_clk), at SS. The
electrical violators are inputs of the copied gates, the worst at -549.8 ps
of slew slack (``eco1_u_axi_regs__3736_/A2``), and four outputs of the
release's cells whose nets the new cones now also load
(``u_axi_regs/_3081_/Y`` -43.4 ps of slew slack, ``_3093_``, ``_3076_``,
``u_pps_frame/_233_``). The edit list copies gates, not synthesis buffers,
so a decode net of the read mux drives all of its loads from one small
gate; that is the cause. The hold misses are at the D pins of the new
``integration_length`` flops (-35.7 ps at FF), whose clock leaf arrives
later than the register that launches their data. Round 2 repairs the new
cones on this extraction (repair_design with a slew margin of 10%, then
setup and hold repair with an 8 ps margin), with every other cell and net
held.

Round 2 stopped in its first command of repair: ``[ERROR RSZ-3006] Failed
to insert buffer before loads for net u_axi_regs/_0788_``, after
``Load pin 'u_axi_regs/_3430_/B' is dont_touch``. The net is one of the
release's that the new cones read, so it was free while its other loads
were held. With every net that has a pin on a held cell held too, a trial
of round 2 in a scratch folder got through repair_design (one slew
violation seen, two buffers, on the resizer's own wire-load estimate, as
it had no parasitics estimated) and then stopped in setup repair on
``[ERROR ODB-0372] Attempt to disconnect iterm eco1_u_axi_regs__3743_/A2 of
dont_touch net u_axi_regs/_0701_``, a pin swap. With pin swaps, gate clones
and buffer removal left out, setup repair ran 52 passes and more with the
worst slack held at -514.3 ps (from -523.1 ps) and 11 cells resized, no
buffer, and the trial was stopped: on routed parasitics, with the copied
decode nets unbuffered and every net that touches a release cell held,
the repair has little left that it may change.

So round 1 now also repairs the new cones on placement parasitics right
after they are placed and stitched, before any routing, with the same
holds, where release 1.0's own flow buffered its netlist; the later rounds
repair on their extraction as before. A trial of that round 1 in a scratch
folder (the working tree after commit b554a11, stopped in its setup
repair) showed that the misses are not electrical: on placement
parasitics repair_design found no slew, capacitance or fanout violation,
and setup repair started at -374.5 ps on 67 endpoints (worst
``s_axi_rdata[13]``) and stayed at -374.2 ps through 40 passes, resizing 11
cells and inserting no buffer. The worst path on round 1's own extraction, read with
``report_checks`` at SS::

    Fanout    Cap   Slew  Delay   Time   Description
        18   17.5  195.5   97.3 1634.7 v u_axi_regs/_3058_/Y (INVx1_ASAP7_75t_R)
        11   11.1   62.2   75.8 1710.5 v u_axi_regs/place3011/Y (BUFx2_ASAP7_75t_L)
        55   81.2  830.0  321.3 2031.8 ^ u_axi_regs/_3081_/Y (OAI21x1_ASAP7_75t_SL)
         1    9.1  394.8  474.9 2506.7 v eco1_u_axi_regs__3743_/Y (AOI211x1_ASAP7_75t_R)
         ...
                                2802.7   data arrival time (s_axi_rdata[13]/D)
                                -523.1   slack (VIOLATED)

``u_axi_regs/_3081_`` is an address decode of the release that the new
cones read by name (the reuse of release nets above), and it now drives
55 loads from an OAI21x1. Its net has a release cell on it, so the repair
holds it: that is why neither repair could move the worst slack. Round 1
now gives every release net that the new cones read (clock, scan enable
and scan input pins left alone) a buffer of the ECO's that takes the new
loads, before the repair.

A trial of that round 1 in a scratch folder (the script of the closing
commit of this session, but for its hold repair, which it still had)
added 281 such buffers, so 833 cells were free for repair; on placement
parasitics repair_design found 4 slew violations and fixed them with 9
buffers and 3 resized cells, and setup repair took the one endpoint left,
``s_axi_rdata[13]``, from -8.3 ps to +13.6 ps with one Vt swap. Its hold
repair then found 101 endpoints, the worst -72.8 ps on
``u_channel0/test_mode``, a release path that placement parasitics
misjudge and that the repair may not change, and ran without gain; it was
stopped, and round 1 no longer repairs hold (the rounds on extraction do).
A second trial with the script as committed reached round 1's route and
was stopped at the start of its detailed route, when the session's work
was landed: the same repair figures, then the rule check found 981
markers and 339 nets lost their wires, 1,281 nets to route (1,222 by the
incremental global route, which ended in a few minutes), no start cell
moved.

Seventh try
===========

The seventh try ran the script of commit f5c5a8d through ``make -C flow
-f eco1.mk rounds`` in the working tree (8 threads). Round 1 added 552
cells and removed 292 as before, put 281 buffers of the ECO's on release
nets that the new cones read (202 of them with one new load), and repaired
on placement parasitics: repair_design found 4 slew violations (9 buffers,
3 cells resized), setup repair went from -8.3 to +13.6 ps. The rule check
found 981 markers, 339 nets lost their wires, 1,281 nets were routed, and
no start cell moved; the detailed route went 3,959, 453 and on to 0
violations. Its own extraction::

    eco 1 round 1, extracted: slow setup -138.3 hold -19.2 ps; fast setup
    238.4 hold -23.6 ps; 35 electrical violators

``make eco1-paths``' script (flow/bbc_top_eco1/paths.tcl) on that
database, after the fix of commit e8cb14b (it had failed on the first
database with added flops)::

    paths                          corner   setup ps    hold ps
    D of the changed registers     slow       -138.3       71.1
    D of the changed registers     fast        327.6       24.5
    D of the added registers       slow        273.1      -19.2
    D of the added registers       fast        585.4      -23.6
    from the added registers       slow       1498.7       58.0
    from the added registers       fast       1718.5       22.5
    worst setup paths at slow (ps):
        -138.3  s_axi_araddr[11] -> u_axi_regs/s_axi_rdata[13]$_SDFFE_PN0P_/D
         -95.4  s_axi_araddr[11] -> u_axi_regs/s_axi_rdata[12]$_SDFFE_PN0P_/D
         -51.5  s_axi_araddr[11] -> u_axi_regs/s_axi_rdata[8]$_SDFFE_PN0P_/D
    worst hold paths at fast (ps):
         -23.6  s_axi_wdata[9] -> u_axi_regs/integration_length[9]$_SDFFE_PN0P_/D

The worst path leaves the release's address decode at
``u_axi_regs/_3708_/Y`` (AND2x2) at 2,065.4 ps, runs through a one-load
buffer of the ECO's (``eco1_split_208``, 52.9 ps) and five copied gates
(AOI211x1, AOI21x1, AOI22x1, AND4x1, OAI22x1) to the D pin at 2,415.8 ps,
against 2,277.5 ps required. The same database read on placement
estimates gives +16.9 ps for this path: 82 ps of the difference lie in
the release's decode nets ahead of ``_3708_`` and 73 ps in the new cones'
wires (7.4 to 16.0 fF routed against 3.5 to 10.2 fF estimated). Round 2
(hold repair with an 8 ps margin, setup repair on the extraction) took
setup to -95.9 ps with 42 cells resized (37 of them Vt swaps) and no
buffer, and hold to +5.3 ps on the flow's timer with 39 buffers; its
detailed route ended with 0 violations, and then the round stopped
(``invalid command name "erbose"`` at line 900 of eco.tcl): the script had
been edited in the tree while the round ran, and the tool reads its script
as it goes. The seventh try ends there; later trials run from copies.

Eighth try
==========

The eighth try (the working tree after commit e8cb14b, run from a copy of
the tree in a scratch folder, 8 threads) changes two things, both read
from the seventh try's worst path: a release net keeps new loads of fewer
than four pins (56 buffers of the ECO's, against 281), and round 1's setup
repair aims at 150 ps of slack on placement estimates, the gap measured
above. (Reading the release's parasitics back after the estimate, to mix
the two, does not work: read_spef dropped the estimate of every net, and
the new nets were left with their pin loads alone, +130.5 ps on the same
path.) Round 1: repair_design 4 slew violations (9 buffers, 3 resized),
setup repair resized 60 cells (57 Vt swaps) and left every new endpoint at
+24.5 ps or more on the estimates, the release's ``scan_out[4]`` being the
worst; the rule check found 946 markers, 338 nets lost their wires, 1,056
nets were routed, no start cell moved. Own extraction::

    eco 1 round 1, extracted: slow setup -77.0 hold -45.3 ps; fast setup
    238.9 hold -35.4 ps; 33 electrical violators

The worst path is the same, now without the buffer: ``_3708_/Y`` at
2,068.3 ps, five copied gates, D at 2,357.8 ps against 2,280.7 ps; the next
are ``s_axi_rdata[12]`` (-24.1 ps), ``[8]`` (+24.2 ps) and ``[10]``
(+36.2 ps). The electrical violators are slew misses of 2.7 to 6.7 ps on
inputs of the copied gates of ``u_pps_frame``. The gates of the worst path
stand at x 192.5, 160.9, 143.1, 137.5 and 122.5 um, after ``_3708_`` at
161.5 um: the first copied gate (AOI211x1) stands 31 um east of its
driver, pulled by its other input, a loop gain of channel 3 at 218 um, and
the path runs back west through the next. Four of the five copied gates are
x1 cells, the largest size of their function in the kit once xp cells are
left out (the flow's dont_use list), and the AND4x1 has one size above it,
so resizing can do little beyond Vt swaps: round 2 on round 1's
extraction resized one cell, setup -77.0 to -67.7 ps, and its hold repair
took the 13 hold misses (-79.4 ps at the start of repair, the new
``integration_length`` flops) to +5.4 ps with 48 buffers. Round 2's
detailed route ended with 0 violations, and its own extraction::

    eco 1 round 2, extracted: slow setup -68.0 hold 34.7 ps; fast setup
    238.9 hold 8.3 ps; 1 electrical violators

The one electrical violator is a slew miss of 4.7 ps at
``eco1_u_axi_regs__3852_/C``. With setup left to placement, round 3 was
stopped as it began.

Ninth try
=========

The ninth try (commit 41f15ae, from a copy of the tree in a scratch
folder, 8 threads) adds one change to the eighth, read from its worst
path: before the bins, the new cells' mean places are timed once (placement
estimates at SS, cells unlegalized) and the passes run again with each net
weighted by its driver's setup slack, 1 at 300 ps and more, up to 9 at 0 ps
and below (328 nets weighted). The cells spread over 39 bins, 6.7 um from
their weighted mean places on average; 56 buffers of the ECO's; round 1's
setup repair resized 22 cells and left no new endpoint under +24.5 ps on
the estimates; the rule check found 887 markers, 321 nets lost their
wires, 1,049 nets were routed, no start cell moved, and the detailed route
ended with 0 violations. Own extraction::

    eco 1 round 1, extracted: slow setup 34.4 hold -47.0 ps; fast setup
    239.5 hold -36.7 ps; 5 electrical violators

    paths                          corner   setup ps    hold ps
    D of the changed registers     slow         48.5       73.6
    D of the changed registers     fast        428.9       30.1
    D of the added registers       slow        252.0      -47.0
    D of the added registers       fast        570.6      -36.7
    from the added registers       slow       1530.9       65.8
    from the added registers       fast       1733.3       27.8
    worst setup paths at slow (ps):
          34.4  u_channel0/scan_out[4] -> scan_out[4]
          48.5  s_axi_araddr[11] -> u_axi_regs/s_axi_rdata[8]$_SDFFE_PN0P_/D
          53.1  s_axi_araddr[11] -> u_axi_regs/s_axi_rdata[12]$_SDFFE_PN0P_/D
          61.8  s_axi_araddr[11] -> u_axi_regs/s_axi_rdata[13]$_SDFFE_PN0P_/D
    worst hold paths at fast (ps):
         -36.7  s_axi_wdata[9] -> u_axi_regs/integration_length[9]$_SDFFE_PN0P_/D

Setup is met; the worst setup path is release 1.0's own (``scan_out[4]``,
+35.4 ps in run 12). A sign-off run of signoff/bbc_top_eco1.toml on this
round's database (fill, GDS, netlist and extraction by release 1.0's stage
scripts in a scratch build folder; ``make eco1-except`` changed nothing)
was stopped after 908 s, before its DRC, LVS and record groups, to free
the cores for the next trial. What it had reported:

==============  ======  ====================================================
group           result  reason
==============  ======  ====================================================
lock, size,     PASS
structure,
design,
placement,
parasitics
electrical      FAIL    slew at SS in both modes: 5 pins over 320 ps, worst
                        ``eco1_u_axi_regs__3852_/C`` 344.4 ps and
                        ``gen_channel[0].u_irr_loop/_2647_/Y`` 329.0 ps;
                        port_buffers: 12 ports meet logic with no buffer
                        between (``s_axi_araddr[7]``, ``s_axi_awaddr[11]``,
                        ``[5]``, ``[6]``, ``s_axi_wdata[15:8]``)
slack           FAIL    hold in both modes at SS, TT and FF, 8 endpoints,
                        worst ``s_axi_wdata[9]`` to the new
                        ``integration_length[9]``: -42.4 ps (func, SS),
                        -33.3 ps (func, FF), -79.4 ps (shift, SS); setup
                        passed
corners, grid,  PASS    frozen: 292 changes allowed under placement and 16
equiv,                  under clock_tree by the except list
crossings,
frozen,
exceptions,
constrained,
clocks, sdc,
bench
routing         FAIL    top_layer: 71 nets above M7 (``core_reset_n`` and
                        new nets on M8, 88 to 129 um of M8 in the detailed
                        route's iterations)
macros, power,  PASS
coverage,
gatesim, rtl,
ir
==============  ======  ====================================================

Causes, each read from the database, and the changes of the tree:

- port_buffers and the hold misses: the edit list names input ports, and
  round 1 hung the new loads on the port's own net. The release reads
  each AXI input through a chain of buffers (``s_axi_wdata[9]``: four hold
  buffers, then ``input3257``; ``s_axi_araddr[11]``: ``wire1066``), and
  the new ``integration_length`` flops missed those hold buffers. A new
  load of a port now goes to the net at the end of the chain, where the
  release's own loads are.
- slew: ``gain[10]`` of channel 0 (``_2647_``, INVx1 at x 48.9 um) now
  also runs to a copied read-mux gate at x 145.5 um, 19.7 fF; it has one
  new load, so round 1 gave it no buffer, and the later rounds hold every
  net with a release pin. Each later round now hands the loads of the
  ECO's that lie more than 30 um from a release driver to a BUFx4 of the
  ECO's by that driver.
- top_layer: the router's rule check, run before the detailed route,
  loaded the design for the detailed router while the global router's
  range (to M8) was set, and the router keeps the range of its first
  load. The range is now M7 for the check and the route.

The round-2 change (far loads) was tried from this round's database by a
scratch driver of rounds 2 and 3 (the tree at commit cc4c483 but for its
round-1 changes, which this database predates). Round 2 gave 37 release
nets a BUFx4 by their driver for their far loads of the ECO's, repaired one
slew violation, found no setup endpoint under its 10 ps margin, and took
13 hold misses (-80.8 ps at the start, the new ``integration_length``
flops) to within margin with 46 hold buffers; the rule check found 75
markers, 27 nets lost their wires, 146 nets were routed, 6 cells of round
1's database moved (cells of the ECO, legalized), and the detailed route
ended with 0 violations. Its own extraction::

    eco 1 round 2, extracted: slow setup 34.3 hold 34.6 ps; fast setup
    239.4 hold 9.7 ps; 0 electrical violators

so the rounds stop there, clean on their own extraction. That database
still carries round 1's M8 wires and its new loads on port nets, so it is
not the ECO's result; the round-1 changes start a tenth try from release
1.0's database.

Tenth try
=========

The tenth try runs the script of commit cc4c483 (the three changes above;
commit 7cba161 only gathers its four lock-and-legalize steps into one
procedure) through flow/bbc_top_eco1/rounds.sh from release 1.0's
database, from a copy of the tree in a scratch folder (8 threads). A first
start, before the layer-range change, was stopped in its detailed route.
Round 1: 552 cells added and 292 removed, 328 nets weighted by slack, the
cells spread over 35 bins (6.4 um from their weighted mean places on
average), 56 buffers of the ECO's on release nets; repair_design 4 slew
violations (8 buffers, 3 resized), setup repair 18 cells resized (13 Vt
swaps), every new endpoint at +24.5 ps or more on the estimates; the rule
check found 957 markers, 322 nets lost their wires, 1,044 nets were
routed, no start cell moved. The detailed route went 4,086 and 462
violations, then met DRT-1231 in its third iteration on
``gen_channel[2].u_irr_loop/phase[9]$_SDFFE_PN0P_/SE``; its net
(``net3068``, a scan enable of the release) lost its wires and the second
attempt started over (4,540, 904, 755 and 455 violations after its first
four iterations). The try was stopped there when the session's work was
landed; ``net3068`` is
now in flow/bbc_top_eco1/access_nets.txt, so round 1 starts with it
without wires.

A sign-off run of signoff/bbc_top_eco1.toml on the ninth try's round 2
(above; fill, GDS, netlist and extraction by release 1.0's stage scripts
in a scratch build folder) gave, before it was stopped:

==============  ======  ====================================================
group           result  reason
==============  ======  ====================================================
lock, size,     PASS    slack: setup and hold in both modes at SS, TT and
structure,              FF (36 of 36 items); frozen: no start cell moved
parasitics,             outside the except list
grid, slack,
corners,
crossings,
design,
placement,
frozen, equiv,
bench, clocks,
constrained,
exceptions,
sdc, coverage,
macros, power,
gatesim, lvs,
rtl, ir,
mutants
electrical      FAIL    port_buffers only: the 12 ports above (this
                        database predates the chain rule); slew passed
routing         FAIL    top_layer only: 70 nets on M8 (this database
                        predates the layer-range change)
drc, records    -       not reached: the run was stopped after 1,932 s, in
                        its DRC, when the session's work was landed
==============  ======  ====================================================

So on a database that is the ECO in all but the two causes that the tree
now changes, every group that the run reached passed but those two.

Eleventh try: the script in the tree, signed off
================================================

The eleventh try runs the script of commit 4a01f51 (the tenth try's, with
``net3068`` in flow/bbc_top_eco1/access_nets.txt) through
flow/bbc_top_eco1/rounds.sh from release 1.0's final database, from a
clone of that commit in a scratch folder (8 threads, pinned to eight
cores), into the working tree's build folder (the copy of run 12's clean
build). Rounds 1 and 2 took 6,129 s together. Fill, GDS, netlist and
parasitics were then made in the working tree by ``make eco1``, which found
its rounds current and ran only release 1.0's finish (44 s), extraction
(217 s) and netlist stages on the ECO's folder.

Round 1 is the tenth try's up to the route: 552 cells added (536 gates, 16
registers), 292 removed, 328 nets weighted by slack, 35 bins, 6.4 um from
the weighted mean places on average, 56 buffers of the ECO's on release
nets; repair_design 4 slew violations (8 buffers, 3 resized), setup repair
18 cells resized (13 Vt swaps); 957 markers, 322 nets without their wires,
1,045 nets routed, no start cell moved. The detailed route needed one
attempt: 4,099, 454, 315, 16, 5, 5 and 0 violations. Round 1's own
extraction: setup +35.5 ps at SS and +240.5 ps at FF, hold +34.7 ps at SS
and +8.9 ps at FF, and 8 slew violators, the worst 29.3 ps over the limit
at ``eco1_u_axi_regs__3852_/C``.

Round 2 gave 38 release nets with ECO loads more than 30 um away a buffer
by their driver; repair_design found 1 slew violation (2 buffers), and the
hold repair found 8 endpoints under its margin on the estimates and
inserted nothing (RSZ-0064; the worst 5.5 ps, ``s_axi_awready``). The rule
check found 38 markers, 11 nets lost their wires, 86 nets were routed, and
2 of the round's start cells moved (cells of the ECO's own, free for
repair; the sign-off's frozen check below finds no release cell moved).
Detailed route: 782, 59, 51 and 0 violations. Round 2's own extraction:
setup +35.5 ps at SS, hold +34.7 ps at SS and +9.3 ps at FF, no electrical
violator. The rounds stopped there (``round 2 is clean on its own
extraction``).

``signoff run signoff/bbc_top_eco1.toml -j 8 --record`` on that database
(the except list from ``make eco1-except``, unchanged from the commit's)::

    SIGNOFF PASS bbc_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

==================  ========================================================
item                figure
==================  ========================================================
frozen              ports, pins, pin order, outline, placement and clock
                    tree: 0 changes outside the except list (292 removed
                    cells, 16 new flops)
goals               cells added 656 (at most 1,100), removed 292 (600),
                    moved 0 (0), nets rerouted 1,539 (2,000); cells resized 0
slack, setup        func SS +35.5 ps (``u_channel0/scan_out[4]`` to its
                    port, release 1.0's path); registers +78.1 ps at SS
                    (``s_axi_araddr[11]`` to ``s_axi_rdata[13]``)
slack, hold         func FF +10.0 ps (``read_result[3]`` to
                    ``read_result[18]``/SI); shift FF +5.6 ps
                    (``s_axi_awvalid`` to ``s_axi_awready``); shift SS +22.8
                    ps (``s_axi_wdata[7]``)
electrical          no pin over a limit; worst slew 308.4 ps at SS on
                    ``eco1_u_axi_regs__3774_/A1`` (320 ps); port_buffers
                    pass
routing             6 of 6, top_layer among them (no net above M7)
ir, power           1.16% (VDD), 1.09% (VSS); 152.9 mW
equiv, rtl,         pass; bench 21 of 21, mutants 96.7% of all and 85% of
bench, mutants,     control mutants by the design's own bench alone (the
coverage            survivors of release 1.0, power.sv:91 and hist.sv:55),
                    coverage 99.0% of lines and 95.3% of branches
drc, lvs            pass; the deck on 99 of the die's 493 windows (as for
                    release 1.0), the run's end at 2,140 s
figures             cell area 4,356.9 um2 (4,312.5 in run 12), wire length
                    219,719 um (208,520), 18,147 timed endpoints (18,083),
                    synthesized cells 31,424 (31,230)
==================  ========================================================

The 15 figures went into runs/signoff.csv as the ECO's first record. The
worst setup path (func, SS) and hold paths (func and shift, FF) of the run
are excerpted in runs/bbc_top_eco1_paths.txt (scripts/path_excerpt.py).

``signoff run signoff/bbc_top_eco1.toml --release -j 8`` on the same
database, with its own output folder, after that record::

    SIGNOFF PASS bbc_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

Its record check passed 17 of 17 items against the figures just written.
Its mutants, judged by the design's own bench alone as a release is: 96.7%
of all (29 of 30) and 85% of control mutants (17 of 20), with survivors
13 and 93 (the histogram count's bit 38 and its saturation, which the
counter run of release 1.0 catches and a release run does not count), 95
and 101 (release 1.0's, above).

``make eco1-paths`` (flow/bbc_top_eco1/paths.tcl on the flow's own
extraction of each database), release 1.0 and then the ECO::

    database build/bbc_top/final.odb
    paths                          corner   setup ps    hold ps
    D of the changed registers     slow         80.6       83.8
    D of the changed registers     fast        465.8       25.1
    worst setup paths at slow (ps):
          35.4  u_channel0/scan_out[4] -> scan_out[4]
          70.4  s_axi_araddr[9] -> u_axi_regs/s_axi_rdata[1]$_SDFFE_PN0P_/D
          80.6  s_axi_araddr[3] -> u_axi_regs/s_axi_rdata[10]$_SDFFE_PN0P_/D
    worst hold paths at fast (ps):
          12.0  gen_channel[1].u_irr_loop/imag_sum[8]$_DFFE_PP_/QN -> gen_channel[1].u_hist/write_count[19]$_DFF_P_/SI
          12.0  gen_channel[1].u_power/lsb_low[6]$_SDFFE_PP0P_/QN -> gen_channel[1].u_power/lsb_low[8]$_SDFFE_PP0P_/SI

    database build/bbc_top_eco1/final.odb
    paths                          corner   setup ps    hold ps
    D of the changed registers     slow         84.8       89.4
    D of the changed registers     fast        452.7       27.8
    D of the added registers       slow        231.6       96.2
    D of the added registers       fast        562.9       32.5
    from the added registers       slow       1535.9       53.0
    from the added registers       fast       1729.8       20.8
    SI of the added registers      slow       9777.6       53.0
    SI of the added registers      fast       9872.9       20.8
    SI after the added registers   slow       9763.8       53.0
    SI after the added registers   fast       9863.9       20.8
    worst setup paths at slow (ps):
          35.5  u_channel0/scan_out[4] -> scan_out[4]
          82.6  u_channel3/scan_out[4] -> scan_out[19]
          83.7  u_packer/beat_new$_SDFF_PN0_/QN -> gen_channel[2].u_irr_loop/block_count[9]$_SDFFE_PP0P_/D
    worst hold paths at fast (ps):
           9.3  u_axi_regs/read_channel[1]$_DFFE_PP_/QN -> u_core_access/fetch_channel[1]$_DFFE_PP_/D
          10.0  u_core_access/read_result[3]$_SDFFE_PP0P_/QN -> u_core_access/read_result[18]$_SDFFE_PP0P_/SI

``make eco1-checks`` on the ECO's final database and netlist, beside the
sign-off run:

- flat timing (scripts/flat_timing.sh, both netlists with the flow's
  parasitics), both modes at SS, TT and FF: 0 failed; func setup +78.1 ps
  at SS, func hold +10.0 ps at FF, shift hold +10.0 ps at FF, core_clk skew
  across the hierarchy 37.9 ps at SS;
- level targets: 24 passed, 0 failed (SLVT 20.1% of 33,763 cells,
  hold-buffer area 3.15%, core_clk insertion 439.1 ps and skew 37.9 ps at
  SS, the SRAM offsets);
- scan shift: 24 chains, 24 pass, with the ECO's chain file; the top's
  core_clk chain 21 grew from 1,253 to 1,261 flops (``pps_count[15:8]``)
  and its cfg_clk chain 23 from 270 to 278 (``integration_length[15:8]``);
  chains 20 and 22 (1,253) and the partitions' chains (929/930 and 154)
  are unchanged;
- four-state: pass (8 control outputs, none unknown);
- pin order: pass (363 signal and 2 supply pins as in the pin order table).

``make handoff`` then wrote the hand-off folders of both releases, release
1.1's top in build/bbc_top_eco1/handoff/ (16 files in its MANIFEST.txt:
GDS, netlist, LEF, Liberty at SS, TT and FF, the SDC of both modes, the
flow's SPEF and the sign-off's for each corner, the pin order and offsets
tables). Its LEF has the SHA-256 of release 1.0's, and its pin order table
differs from release 1.0's only in the header line that names the
database.

The layout picture runs/top_eco1.png (``make eco1-picture``,
scripts/picture.tcl) shows the north region around the ECO's cells, which
are highlighted: most stand in the column between the two middle SRAMs,
the rest scattered over the north region.

Twelfth try: far loads in round 1, stopped
==========================================

To spare the clean run round 2's 45 minutes, a twelfth try moved the
far-load buffers into round 1 (a form of the script that was never
committed: the later rounds' far-load step as a procedure, also called in
round 1 after the split buffers and ahead of the setup repair), from a
copy of the tree in a scratch folder (8 threads). Round 1 then gave 38
release nets a far-load buffer, as round 2 had, and routed 1,083 nets
(1,071 markers of the rule check, 337 nets without their wires; detailed
route 3,989, 513, 368, 14, then 2 for six iterations, then 0). Its own
extraction: setup +35.2 ps at SS, hold +6.4 ps at FF, and 13 slew
violators, the worst 10.6 ps over the limit at
``eco1_u_axi_regs__3774_/A1``, and 328.0 ps on the loads of the release's
``u_axi_regs/place2130`` (its A pin and six B pins of u_axi_regs). So one
round did not end clean; the cause of the release net's slew was not
traced. The try was stopped in its round 2, and the script in the tree is
the eleventh try's.

Repeat of the eleventh try
==========================

The eleventh try's rounds were run again from a fresh clone of commit
4a01f51 into a scratch folder, at the same thread count (8) on seven other
cores, beside the sign-off runs and the twelfth try (7,187 s). Both
rounds' databases, the edit list and the chain file came out byte for byte
equal to the eleventh try's (round 1's eco.odb md5 28870644..., round 2's
5475d14a...; the SPEFs differ only in their date line), so the rounds
repeat exactly at a thread count of 8.

CI
==

A clean clone of commit 0388026 with an empty HOME ran ``bash .ci/run`` on
eight cores at a lower priority, beside a repeat of the eleventh try's
rounds: ``ci: 11 passed, 0 failed`` in 764 s.

A clean clone of commit e9bf1ad with an empty HOME ran ``bash .ci/run`` at
a lower priority beside the third try's detailed route: ``ci: 11 passed, 0
failed`` in 1,055 s, ECO 1's lock, design and bench among them (156 s). An
earlier trial of commit f9f3031 passed the same way in 1,334 s.

Not run
=======

Run 14 (runs/14_release_1_1.rst) later made that clean run, of commit
7bd21ab, in 5 h 58 min; the paragraph below is the estimate written before
it.

The clean ``make signoff`` of a closing commit, which would build release
1.0 and the ECO from an empty build folder and give release 1.1's figures,
has not been run; the eleventh try ran in a scratch clone and the working
tree on a copy of run 12's build, so its figures are those of a working
build, not of a release. By the times that the kept logs give, such a
run takes about 6.5 to 7 hours at 8 threads: run 12's build logs show 48
minutes for the partition's flow and 3 h 28 min for the top's (its route
80 and its ECO 77 minutes; commit c40742d's clean run, of the run 10 flow,
took 3,260 s and 10,273 s); the top's sign-off runs beside ECO 1, whose
rounds took 1 h 42 min in the eleventh try; ECO 1's fill, GDS and
extraction take about 5 minutes and its sign-off 36. A clean
clone of commit f5c5a8d ran ``make signoff`` for 50 minutes at the start
of an earlier session, pinned to seven cores at a lower priority, and
rebuilt the partition (``flow/bbc_channel: pass (3076 s)``, final.odb
equal byte for byte to run 12's); it was stopped in the top's flow to free
the cores for the tries above.

Before the tries, make eco1-paths was run on release 1.0's final database
only, at commit 69b708f (the ECO's registers that are not there show as '-')::

    paths                          corner   setup ps    hold ps
    D of the changed registers     slow         80.6       83.8
    D of the changed registers     fast        465.8       25.1
    worst setup paths at slow (ps):
          35.4  u_channel0/scan_out[4] -> scan_out[4]
          70.4  s_axi_araddr[9] -> u_axi_regs/s_axi_rdata[1]$_SDFFE_PN0P_/D
          80.6  s_axi_araddr[3] -> u_axi_regs/s_axi_rdata[10]$_SDFFE_PN0P_/D
    worst hold paths at fast (ps):
          12.0  gen_channel[1].u_irr_loop/imag_sum[8]$_DFFE_PP_/QN ->
                gen_channel[1].u_hist/write_count[19]$_DFF_P_/SI

An earlier form of the script looked the changed registers up by pattern
and missed 16 of the 18 through their escaped brackets, with only a
warning; it now looks each name up whole and stops on a missing one.

The ECO's own scripts were seen to refuse bad input: the extraction reader
(flow/bbc_top_eco1/violations.py) exits 2 with ``unparsed: 0 slack lines``
on a log that holds none, and the edit list's reuse of nets was refused by
the sign-off's equivalence check, as above.
