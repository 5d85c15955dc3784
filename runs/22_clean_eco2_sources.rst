.. ============================================================================
.. 22_clean_eco2_sources.rst : ECO 2's sources and synthesis from a clean
.. clone, and a clean make signoff of commit 81b12ce, stopped
.. ============================================================================

================================================================================
Run 22: ECO 2's sign-off inputs from a clean clone, and a clean ``make signoff``
================================================================================

Commit 81b12ce makes ``make signoff`` and ``make eco2`` build ECO 2's
patched sources (build/bbc_top_eco2/src) and their synthesis
(build/bbc_top_eco2/synth.v), which the sign-off of ``bbc_top_eco2`` and
``bbc_top_eco2_1024`` reads as its RTL, bench and ``files.synth``. The
ECO's rounds, GDS, netlist and parasitics read release 1.1's files alone,
so those stages are unchanged and build the same databases.

The machine: 15 cores, 47 GB, Intel Xeon at 2.0 GHz, signoff 1.6d, the
same kind as run 21's. Every run below started from a fresh clone of
commit 81b12ce with an empty HOME and an empty build folder, under ``env
-i`` with only the tool paths set, on 2026-12-31 and 2027-01-01 (UTC).
Every figure below is this run's.

ECO 2's sign-off inputs from a clean clone
==========================================

In one clone, at nice 10 beside the clean run below, ``make -C flow -f
eco2.mk synth`` and then ``signoff run`` with ``--only`` and its own
``--out`` for each configuration:

=============================================  ========  ===========================================
step                                           time (s)  result
=============================================  ========  ===========================================
eco2.mk synth                                  246       exit 0; src/rtl/common/clock_gate.sv,
                                                         src/tb/bbc_tb_pkg.sv and synth.v made
bbc_top_eco2: lock, design, bench, coverage    226       SIGNOFF PARTIAL, 4 passed: lock 2 of 2,
                                                         design 14 of 14, bench 21 of 21, coverage
                                                         3 of 3 (lines 99.0%, branches 95.4% by
                                                         the design's own bench); 250 MS/s
bbc_top_eco2_1024: lock, design, bench         110       SIGNOFF PARTIAL, 3 passed: lock 2 of 2,
                                                         design 14 of 14, bench 21 of 21; 256 MS/s
bbc_top_eco2: size                             30        SIGNOFF PARTIAL, 1 passed: size 2 of 2,
                                                         31,549 synthesized cells
=============================================  ========  ===========================================

The size check read, by ``-D partition_views=``, the partition's timing
views that the clean run below had just built (its partition equals run
14's, see Databases). The synthesized netlist
build/bbc_top_eco2/synth.v has the same md5 (97dfc4c9...) in this clone
and in the clean run's.

The checks of ``bbc_top_eco2`` that read ECO 2's layout as well (equiv,
rtl, gatesim, power, ir, macros and the rest) need release 1.1's final top
and ECO 2's rounds, which only the clean run below builds; they have not
run on a clean build.

CI trial
========

A third clone ran ``.ci/run`` with an empty HOME at nice 19 beside the
clean run: ``ci: 16 passed, 0 failed`` in 1,098 s (00:14:30 to 00:32:48
UTC on 2027-01-01), ECO 2's bench at 1.0 GHz and at the grade (379 s)
among them.

Clean ``make signoff``
======================

``THREADS=8 make signoff`` started at 23:21:46 UTC on 2026-12-31. A separate
process reniced the flow chain's processes to -5 (scheduling only; the
flow's thread counts are fixed). Every step that ended passed:

=========================================  ========  ==============================
step                                       time (s)  result
=========================================  ========  ==============================
flow/bbc_channel_synth                     113       pass
flow/bbc_top_synth+eco_synth, beside:      419       pass; ECO 2's synth.v
the top's, ECO 1's and ECO 2's synthesis             97dfc4c9..., as in the clone
                                                     above
flow/bbc_channel                           2,617     pass
signoff/bbc_channel, beside                1,588     SIGNOFF PASS, 28 passed
signoff/bbc_channel_1024+grade-paths,      3,806     SIGNOFF PASS, 29 passed, in
beside: whole and release run                        both runs
flow/bbc_top                               8,616     pass
flow/bbc_top_views                         356       pass
signoff/bbc_top, beside                    3,573     SIGNOFF PASS, 30 passed
flow/bbc_top_eco1, beside                  6,793     pass
=========================================  ========  ==============================

The figures of these sign-off runs equal run 21's: the partition setup
+28.9 ps and hold +11.1 ps at 1.0 GHz, setup +5.5 ps at the grade, 20.27
and 20.76 mW, 250 and 256 MS/s; the top setup +35.4 ps, hold +6.8 ps,
152.85 mW. Release 1.0's own checks and their fault cases passed: flat
timing (314 s) and its fault (32 s); level targets at the partition (87
s) and the top (150 s) and their fault (99 s); scan shift (33 s, 243 s)
and four-state (47 s, 219 s) at both levels with their faults (37 s and
256 s, 47 s and 232 s); pin order (4 s) and its fault (6 s); the grade
files (0 s) and their fault (0 s); the clock check on release 1.1's
generator (307 s). The lock folder lay beside each clone from the start,
and the lock check of every sign-off run passed (3 of 3 items at the
partition's and the top's runs, 2 of 2 at ECO 2's ``--only`` runs).

In ``make eco2`` (started with the group after ECO 1, at about 04:43
UTC), the ``synth`` goal found nothing to do, since the first group had
built ECO 2's synthesis, and the rounds started on release 1.1's final
database.

At the stop (05:02 UTC on 2027-01-01, to land this session's work)
these steps were still running and are not counted: ECO 1's sign-off,
the top's release run at the grade, ECO 1's views and release 1.0's
hand-off, ECO 1's own checks and those at the grade, and ECO 2's rounds
(in the detailed routing of their first round).
ECO 2's sign-off at both configurations had not started.

Databases
=========

The databases that the run reached equal run 14's byte for byte
(``md5sum``, first eight digits): bbc_channel/final.odb d8c4ea54...,
bbc_channel/final.v 6f2279c3..., bbc_top/cts.odb 0cc62449...,
bbc_top/route.odb af85ee1f..., bbc_top/final.odb 14c9839e...,
bbc_top_eco1/rounds/1/eco.odb 28870644..., rounds/2/eco.odb 5475d14a...,
bbc_top_eco1/final.odb dd2fbadb... and final.v 102d3479....

Speed
=====

The chain to release 1.1's final top took 5 h 21 min here (partition
2,617 s, top 8,616 s, ECO 1 6,793 s, each with sign-off runs beside it).
ECO 2's rounds, finish and extraction and its two sign-off runs come
after it, so on this kind of machine a clean ``make signoff`` with ECO 2's
steps takes about seven hours, more than a session's six hours before
landing.
