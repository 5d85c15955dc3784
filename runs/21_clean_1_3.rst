.. ============================================================================
.. 21_clean_1_3.rst : a clean make signoff of commit 31507a8, stopped
.. ============================================================================

==================================================================
Run 21: a clean ``make signoff`` of commit 31507a8, and a CI trial
==================================================================

Commit 31507a8 holds ECO 2's steps in ``make signoff`` and the
``cells_moved`` goal of 3 (run 20). This run started its clean ``make
signoff`` on a new machine (15 cores, 47 GB, Intel Xeon at 2.0 GHz,
signoff 1.6d), from a fresh clone with an empty HOME and an empty build
folder, ``THREADS=8 make signoff`` under ``env -i`` with only the tool
paths set, at 20:09:37 UTC on 2026-12-30, about two minutes into a
session. Every figure below is this run's.

CI trial
========

A clean clone of the same commit ran ``.ci/run`` with an empty HOME at
nice 15 beside the start of the sign-off run: ``ci: 16 passed, 0 failed``
in 738 s (20:10:29 to 20:22:47 UTC), ECO 2's bench at 1.0 GHz and at the
grade (223 s) and the clock check's fault case (240 s) among them. After
the sign-off run was stopped, a clean clone of commit aec120f (this
record's first commit: the same build inputs, with the reset lead targets
added to the Makefile) ran ``.ci/run`` alone with an empty HOME: ``ci: 16
passed, 0 failed`` in 814 s (01:26:42 to 01:40:16 UTC on 2026-12-31).

Steps reached
=============

Every step that ended passed. The flow's chain and the sign-off runs:

=========================================  ========  ==============================
step                                       time (s)  result
=========================================  ========  ==============================
flow/bbc_channel_synth                     139       pass
flow/bbc_top_synth+eco1_synth, beside      233       pass
flow/bbc_channel                           2,228     pass
signoff/bbc_channel, beside                1,443     SIGNOFF PASS, 27 passed
signoff/bbc_channel_1024+grade-paths,      3,758     SIGNOFF PASS, 28 passed, in
beside: whole and release run                        both runs
flow/bbc_top                               8,774     pass
flow/bbc_top_views                         371       pass
signoff/bbc_top, beside                    3,848     SIGNOFF PASS, 30 passed
flow/bbc_top_eco1, beside                  7,246     pass
=========================================  ========  ==============================

The figures of these sign-off runs equal run 19's: the partition setup
+28.9 ps and hold +11.1 ps at 1.0 GHz, setup +5.5 ps at the grade, 20.27
and 20.76 mW, 250 and 256 MS/s; the top setup +35.4 ps, hold +6.8 ps,
152.85 mW. The own checks of release 1.0 and their fault cases passed:
flat timing (344 s) and its fault (36 s); level targets at the partition
(99 s) and the top (153 s) and their fault (111 s); scan shift (44 s, 269
s) and four-state (61 s, 219 s) at both levels with their faults (56 s and
300 s, 69 s and 316 s); pin order (4 s) and its fault (7 s); the grade
files (1 s) and their fault (0 s); the clock check on release 1.1's
generator (349 s). The new fault case of the reset lead check (``make
eco2-reset-lead-fault``, from the working tree's Makefile, on this build's
release 1.1 database, 62 s) found no timed path from ``core_rst_n`` or
``cfg_rst_n`` and passed as a fault case.

At the stop (about 01:25 UTC on 2026-12-31) these steps were still
running and are not counted: ECO 1's sign-off, the top's release run at
the grade, ECO 1's views and release 1.0's hand-off, ECO 1's own checks,
and ECO 2's stages (``make eco2``, in its round).

The partition's sign-off runs found no lock folder beside the
clone's folder, so their lock check reported nothing to compare (not
applicable). The lock was placed beside the clone before the top's run,
``signoff lock`` passed (46 locked files, 0 pending rows not on the list),
and ``signoff run --only lock`` of both partition configurations passed
(``SIGNOFF PARTIAL``, 1 passed, each with its own ``--out``). The top's
run compared the lock itself.

Databases
=========

The databases that the run reached equal run 14's byte for byte
(``md5sum``, first eight digits): bbc_channel/final.odb d8c4ea54...,
bbc_channel/final.v 6f2279c3..., bbc_top/cts.odb 0cc62449...,
bbc_top/route.odb af85ee1f..., bbc_top/final.odb 14c9839e...,
bbc_top_eco1/rounds/1/eco.odb 28870644..., rounds/2/eco.odb 5475d14a...,
bbc_top_eco1/final.odb dd2fbadb... and final.v 102d3479.... So releases
1.0 and 1.1 were rebuilt once more from committed files.

Speed
=====

This machine ran the flow's chain about twice as slowly as run 19's: the
partition's layout took 2,228 s (1,368 s in run 19, with the CI trial
beside it here) and the top's 8,774 s (4,483 s). At that rate a clean
``make signoff`` with ECO 2's steps takes about seven hours, more than a
session's six hours before landing, so the run was stopped at the landing
of this session's work.
