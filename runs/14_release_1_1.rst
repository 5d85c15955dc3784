.. ============================================================================
.. 14_release_1_1.rst : clean make signoff of release 1.1 (both levels, ECO 1)
.. ============================================================================

==============================================================
Run 14: clean ``make signoff`` of commit 7bd21ab (release 1.1)
==============================================================

Build
=====

Commit 7bd21ab was cloned into an empty folder, with build/ a link to an
empty folder and HOME an empty temporary folder, and ``THREADS=8 make
signoff`` ran there once, from its start at 02:10:42 UTC to its end at
08:09:16 UTC (5 h 58 min), with no commit switched, no stamp refreshed by hand and no file
carried in from another tree. The run was pinned to cores 0 to 14 of the
machine's 15; a CI trial of the same commit ran beside it for 15 minutes
during the top's route (below).

Every database that release 1.0 defines came out byte for byte equal to run
12's, and ECO 1's databases equal to those of run 13's eleventh try, which
ran the same ECO script on a working build (``md5sum``):

==============================  ==============  ==============
file                            run 12          run 14
==============================  ==============  ==============
bbc_channel/final.odb           d8c4ea54...     d8c4ea54...
bbc_channel/final.v             6f2279c3...     6f2279c3...
bbc_top/cts.odb                 0cc62449...     0cc62449...
bbc_top/route.odb               af85ee1f...     af85ee1f...
bbc_top/final.odb               14c9839e...     14c9839e...
bbc_top_eco1/rounds/1/eco.odb   28870644...     28870644...
                                (run 13)
bbc_top_eco1/rounds/2/eco.odb   5475d14a...     5475d14a...
                                (run 13)
bbc_top_eco1/final.odb          dd2fbadb...     dd2fbadb...
                                (run 13)
bbc_top_eco1/final.v            102d3479...     102d3479...
                                (run 13)
==============================  ==============  ==============

Step times (scripts/signoff.sh; the steps in a group run side by side):

=======================  =======  ================================================
step                     time     beside
=======================  =======  ================================================
flow/bbc_channel         2,476 s
signoff/bbc_channel      1,116 s  flow/bbc_top
flow/bbc_top             9,240 s  signoff/bbc_channel
signoff/bbc_top          2,016 s  flow/bbc_top_eco1, the own checks of release 1.0
flow/bbc_top_eco1        7,301 s  signoff/bbc_top, the own checks of release 1.0
signoff/bbc_top_eco1     2,007 s  eco1-paths (193 s), eco1-checks (960 s),
                                  strip-nets (133 s)
handoff                  490 s
=======================  =======  ================================================

``make signoff`` ended ``signoff: 25 passed, 0 failed`` (the script's exit
status 0).

Release 1.0 in this run
=======================

The top's ECO (flow/bbc_top/eco_rounds.sh) repeated run 12's round:
``eco round 1, extracted: slow setup 35.4 hold 26.5 ps; fast setup 240.4
hold 12.0 ps; 0 electrical violators`` and ``eco rounds: round 1 is clean
on its own extraction``.

Its stages: clock tree 1,207 s, route 3,816 s, ECO 2,945 s, finish 57 s,
final extraction 249 s (``flow/bbc_top``: 9,240 s in all, from synthesis
to the hand-off views). The partition's flow took 2,476 s.

``signoff run signoff/bbc_channel.toml -j 4``, beside the top's flow::

    SIGNOFF PASS bbc_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

with setup +28.9 ps at SS, hold +11.1 ps at FF, 20.27 mW, cell area
4,329.3 um2, and its record 17 of 17, the figures of run 12.

``signoff run signoff/bbc_top.toml -j 8``, beside ECO 1's flow::

    SIGNOFF PASS bbc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with setup +35.4 ps at SS (func), hold +6.8 ps at FF (shift), 152.85 mW,
cell area 4,312.5 um2, wire 208,520 um and its record 17 of 17, the figures
of run 12; DRC ran to 2,007 s, mutants to 1,552 s.

ECO 1 in this run
=================

``make eco1`` (flow/eco1.mk) patched a copy of the released RTL and bench,
synthesized it with release 1.0's settings (31,424 cells), compared the two
netlists and ran the rounds (flow/bbc_top_eco1/rounds.sh, 6,856 s) on
release 1.0's final database of this run; then fill, GDS, extraction (155
s) and netlist with release 1.0's stage scripts on the ECO's folder
(``flow/bbc_top_eco1``: 7,301 s in all).

Round 1: the rule check over the placed cells' area found 957 markers, 322
nets lost their wires, 1,045 nets were routed and no start cell moved;
detailed route in one attempt, 4,099, 454, 315, 16, 5, 5 and 0 violations.
Its own extraction: ``eco 1 round 1, extracted: slow setup 35.5 hold 34.7
ps; fast setup 240.5 hold 8.9 ps; 8 electrical violators``.

Round 2: 38 markers, 11 nets without their wires, 86 nets routed, 2 start
cells moved (cells of the ECO's own); detailed route 782, 59, 51 and 0
violations. ``eco 1 round 2, extracted: slow setup 35.5 hold 34.7 ps; fast
setup 240.5 hold 9.3 ps; 0 electrical violators`` and ``eco 1 rounds:
round 2 is clean on its own extraction``.

These are the eleventh try's counts and figures (runs/13_eco1.rst), and the
databases are byte for byte the same.

``make eco1-paths`` (flow/bbc_top_eco1/paths.tcl on the flow's own
extraction), release 1.0's final database and then the ECO's:

==============================  ======  ===============  ===============
paths                           corner  release 1.0      ECO 1
                                        setup / hold ps  setup / hold ps
==============================  ======  ===============  ===============
D of the changed registers      SS      80.6 / 83.8      84.8 / 89.4
D of the changed registers      FF      465.8 / 25.1     452.7 / 27.8
D of the added registers        SS      -                231.6 / 96.2
D of the added registers        FF      -                562.9 / 32.5
from the added registers        SS      -                1535.9 / 53.0
from the added registers        FF      -                1729.8 / 20.8
SI of the added registers       SS      -                9777.6 / 53.0
SI of the added registers       FF      -                9872.9 / 20.8
worst setup, all paths          SS      35.4             35.5
worst hold, all paths           FF      12.0             9.3
==============================  ======  ===============  ===============

The worst paths before and after: setup ``u_channel0/scan_out[4]`` to
``scan_out[4]`` in both (35.4 and 35.5 ps); hold
``gen_channel[1].u_irr_loop/imag_sum[8]`` to
``gen_channel[1].u_hist/write_count[19]``/SI (12.0 ps) before, and
``u_axi_regs/read_channel[1]`` to ``u_core_access/fetch_channel[1]``/D
(9.3 ps) after.

Sign-off runs
=============

The partition's and release 1.0's top's runs are above. ECO 1's,
``signoff run signoff/bbc_top_eco1.toml -j 8`` in ``make signoff``, beside
``make eco1-paths``, ``make eco1-checks`` and ``make strip-nets`` (2,007 s)::

    SIGNOFF PASS bbc_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

Its record check passed 17 of 17 items against the figures recorded from
run 13's eleventh try (runs/signoff.csv), which this run's databases equal.

==================  ========================================================
item                figure
==================  ========================================================
frozen              ports, pins, pin order, outline, placement and clock
                    tree: 0 changes outside the except list (292 removed
                    cells, 16 new flops); 0 names of the list match no
                    change
goals               cells added 656 (at most 1,100), removed 292 (600),
                    moved 0 (0), nets rerouted 1,539 (2,000)
slack, setup        func SS +35.5 ps (``u_channel0/scan_out[4]`` to its
                    port, release 1.0's path); registers +78.1 ps at SS
                    (``s_axi_araddr[11]`` to ``s_axi_rdata[13]``)
slack, hold         func FF +10.0 ps (``read_result[3]`` to
                    ``read_result[18]``/SI); shift FF +5.6 ps
                    (``s_axi_awvalid`` to ``s_axi_awready``); shift SS
                    +22.8 ps (``s_axi_wdata[7]``)
electrical          no pin over a limit; worst slew 308.4 ps at SS on
                    ``eco1_u_axi_regs__3774_/A1`` (320 ps); worst
                    capacitance 15.3 fF at FF (23.04 fF); port_buffers pass
routing             6 of 6
ir, power           1.16% (VDD), 1.09% (VSS); 152.9 mW (estimates: 2 mW
                    assumed per SRAM)
bench, mutants,     bench 21 of 21; mutants 96.7% of all and 85% of control
coverage            mutants by the design's own bench alone (survivors 95,
                    power.sv:91, and 101, hist.sv:55, both release 1.0's);
                    coverage 3 of 3 items
drc, lvs            pass; the deck on 99 of the die's 493 windows (as for
                    release 1.0), to 2,000 s
figures             cell area 4,356.9 um2, wire length 219,719 um, 18,147
                    timed endpoints, 31,424 synthesized cells
==================  ========================================================

``signoff run signoff/bbc_top_eco1.toml --release -j 6 --out ...`` from the
same clone at commit 7bd21ab on run 14's databases, in its own output
folder, started when ``make eco1`` had ended and run beside ECO 1's
ordinary sign-off::

    SIGNOFF PASS bbc_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

Its figures equal the ordinary run's; its record check passed 17 of 17
items; its mutants (2,038 s), judged by the design's own bench alone, list
the survivors 13 and 93 (the histogram count's bit 38 and its saturation,
which release 1.0's counter run catches and a release run does not count),
95 and 101, as in run 13.

Release 1.0's levels were not given a ``--release`` run again here: their
databases equal run 12's byte for byte, and run 12's release runs passed
(runs/12_release.rst).

Own checks
==========

All ran in ``make signoff``, on release 1.0's databases (beside the top's
sign-off) and on ECO 1's (beside its sign-off), each with the fault cases
of release 1.0's checks:

==============================  =======  ==================================================
step                            time     result
==============================  =======  ==================================================
flat-timing (release 1.0)       328 s    pass in both modes at SS, TT and FF: func setup
                                         +68.9 ps at SS, hold +11.1 ps at FF in both modes,
                                         core_clk skew 31.6 ps at SS over all registers
targets/bbc_channel             109 s    9 passed, 0 failed
targets/bbc_top                 161 s    24 passed, 0 failed
scan-shift/bbc_channel          47 s     5 chains, 5 pass
scan-shift/bbc_top              288 s    24 chains, 24 pass (chain 21: 1,253 flops, chain
                                         23: 270)
four-state (both levels)        58 s,    pass
                                203 s
pin-order                       5 s      both databases as in the committed tables
each fault case                 32 to    each refused its bad input (flat timing, targets,
                                256 s    scan shift and four-state at both levels, pin order)
eco1-paths                      193 s    the table above
eco1-checks (ECO 1's database)  960 s    flat timing pass in both modes at SS, TT and FF
                                         (func setup +78.1 ps at SS, hold +10.0 ps at FF in
                                         both modes, core_clk skew 37.9 ps at SS); level
                                         targets 24 passed, 0 failed (SLVT 20.1% of 33,763
                                         cells, hold buffers 3.15%, core_clk insertion 439.1
                                         ps and skew 37.9 ps at SS); scan shift 24 chains, 24
                                         pass (chain 21: 1,261 flops, chain 23: 278; chains
                                         20 and 22 stay at 1,253); four-state pass (8 control
                                         outputs, none unknown); pin order pass (363 signal
                                         and 2 supply pins)
strip-nets (release 1.0)        133 s    130 nets, 129 down over their own column on M7;
                                         worst slew 115.4 ps at SS; setup slack 287.5 ps or
                                         more at SS, hold 63.8 ps or more at FF
handoff                         490 s    both releases' folders; release 1.1's top in
                                         build/bbc_top_eco1/handoff/ with 16 files in its
                                         MANIFEST.txt; its LEF has the SHA-256 of release
                                         1.0's (dba1ef50...), and its pin order table
                                         differs only in the header line that names the
                                         database
==============================  =======  ==================================================

CI
==

A clean clone of commit 7bd21ab with an empty HOME ran ``bash .ci/run`` on
cores 8 to 14 at the lowest priority, beside this run's top route: ``ci: 11
passed, 0 failed`` in 909 s.

Not run
=======

``make eco1-picture`` was not run on this run's database; runs/top_eco1.png
was drawn from run 13's eleventh try, whose final database this run's
equals byte for byte (dd2fbadb...).
