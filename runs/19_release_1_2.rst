.. ============================================================================
.. 19_release_1_2.rst : the clean make signoff of release 1.2
.. ============================================================================

=================================================
Run 19: the clean ``make signoff`` of release 1.2
=================================================

This run is release 1.2's sign-off: one clean ``make signoff`` of commit
e3ab29d, which holds the mended benches (run 18), the grade's recorded
figures in runs/signoff.csv and scan_clk at 100 MHz at every period. It
ran on a new machine (15 cores, 47 GB, signoff 1.6d), from a fresh clone
of the commit with an empty HOME and an empty build folder (a link to a
cache folder), ``THREADS=8 make signoff`` under ``env -i`` with only the
tool paths set, started about three minutes into a session, with no commit
switched and no other run beside it. Every figure below is this run's.

Start, end and result
=====================

Started 2026-12-29 03:47:41 UTC, ended 06:53:08 UTC: 3 h 05 min, exit
code 0, ``signoff: 33 passed, 0 failed``. The sign-off command's verdicts,
from the step logs under build/logs/steps/::

    signoff run signoff/bbc_channel.toml -j 4
    SIGNOFF PASS bbc_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    signoff run signoff/bbc_channel_1024.toml -j 3
    SIGNOFF PASS bbc_channel_1024: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    signoff run signoff/bbc_channel_1024.toml -j 3 --release --out build/signoff/bbc_channel_1024.release
    SIGNOFF PASS bbc_channel_1024: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    signoff run signoff/bbc_top.toml -j 4
    SIGNOFF PASS bbc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff run signoff/bbc_top_eco1.toml -j 6
    SIGNOFF PASS bbc_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    signoff run signoff/bbc_top_1024.toml -j 5 --release     (make release-top-1024)
    SIGNOFF PASS bbc_top_1024: 31 passed; not applicable: antenna, rebuilt, faults

The top's grade run is a release run: ``make signoff`` runs the release
bars at the top's grade in place of a whole run (release notes, section
7.4). All six runs report signoff version 1.6d.

Databases
=========

Every database came out byte for byte equal to run 14's, so releases 1.0
and 1.1 were rebuilt again (``md5sum``, first eight digits):

==============================  ==============  ==============
file                            run 14          run 19
==============================  ==============  ==============
bbc_channel/final.odb           d8c4ea54...     d8c4ea54...
bbc_channel/final.v             6f2279c3...     6f2279c3...
bbc_top/cts.odb                 0cc62449...     0cc62449...
bbc_top/route.odb               af85ee1f...     af85ee1f...
bbc_top/final.odb               14c9839e...     14c9839e...
bbc_top_eco1/rounds/1/eco.odb   28870644...     28870644...
bbc_top_eco1/rounds/2/eco.odb   5475d14a...     5475d14a...
bbc_top_eco1/final.odb          dd2fbadb...     dd2fbadb...
bbc_top_eco1/final.v            102d3479...     102d3479...
==============================  ==============  ==============

Figures
=======

From the sign-off command's reports of this run (report.json of each):

=====================  ============  ============  ============  ============  ============
figure                 bbc_channel   bbc_channel   bbc_top       bbc_top_eco1  bbc_top_1024
                                     at the grade                              (release)
=====================  ============  ============  ============  ============  ============
period                 1.0 ns        0.9765625 ns  1.0 ns        1.0 ns        0.9765625 ns
setup, worst           +28.9 ps      +5.5 ps       +35.4 ps      +35.5 ps      +12.1 ps
hold, worst            +11.1 ps      +11.1 ps      +6.8 ps       +5.6 ps       +5.6 ps
bench_sideband_msps    250           256           250           250           256
bench_cycles           6,980         6,980         6,980         6,980         6,980
coverage, lines /      100% / 100%   100% / 100%   99.0% /       99.0% /       99.0% /
branches                                           94.9%         95.3%         95.3%
mutants, all /         96.7% / 95%   96.7% / 95%   100% / 90%    100% / 90%    96.7% / 85%
control                              (release:
                                     93.3% / 85%)
power (TT, workload)   20.27 mW      20.76 mW      152.85 mW     152.91 mW     156.17 mW
static drop            0.41%         0.42%         1.16%         1.16%         1.18%
router violations,     0, 0          0, 0          0, 0          0, 0          0, 0
drc violations
=====================  ============  ============  ============  ============  ============

The mutant figures of the whole runs count the extra benches (the
partition's three runs, the top's counter run); the release runs judge the
design's own bench alone, as in runs 14 and 18. The top's grade release
run passed bench 21 of 21, coverage 3 of 3, mutants 2 of 2 (survivors 13,
93, 95 and 101, as run 18's), gate-level runs 24 of 24, power 9 of 9, ir 2
of 2, drc 3 of 3, frozen 6 of 6, levels 1 of 1, goals 3 of 3 and record 17
of 17. Every figure equals run 18's on the same databases. The top's power
and drop count each SRAM at the assumed 2 mW, so they stay estimates.

Steps
=====

The 33 steps of ``scripts/signoff.sh`` all passed. Those of the flow's
chain and the sign-off runs:

=========================================  ========
step                                       time (s)
=========================================  ========
flow/bbc_channel_synth                     74
flow/bbc_top_synth+eco1_synth (beside)     142
flow/bbc_channel                           1,368
signoff/bbc_channel (beside)               761
signoff/bbc_channel_1024+grade-paths       2,270
(beside; whole and release run)
flow/bbc_top                               4,483
flow/bbc_top_eco1 (beside the checks)      3,243
signoff/bbc_top (beside)                   1,921
signoff/bbc_top_eco1 (beside)              1,548
signoff/bbc_top_1024.release (beside)      1,798
=========================================  ========

The own checks and their fault cases, each a pass: flat timing (157 s)
and its fault (20 s); targets at the partition (50 s) and the top (80 s)
and their fault (60 s); scan shift (26 s, 235 s) and four-state (28 s,
209 s) at both levels with their faults (33 s and 211 s, 36 s and 187 s);
pin order (2 s) and its fault (3 s); the grade files against their
generator (0 s) and its fault (0 s); the clock check on release 1.1's
generator (194 s); ECO 1's checks with the grade's flat timing, level
targets and pin order (1,046 s); ECO 1's views and paths, the strip-net
report and release 1.0's hand-off (580 s); release 1.1's hand-off (153 s);
the top's grade paths (161 s); the top's views, netlist and hand-off set
(187 s).

This machine ran the chain a little slower than run 18's (the top's
layout 4,483 s against 4,228 s).

An interrupted attempt
======================

A first clean run of the same commit, started at 02:22 UTC the same day
on the previous machine, ended before 03:44 UTC during the top's layout,
when that machine was replaced (the cache folder with its build was not
kept). Its steps up to then had passed, among them the partition's whole
runs at 1.0 ns and at the grade and its grade release run. It is not
counted: release 1.2's run is this one, started again from an empty build.

CI
==

A clean-clone trial of commit 0336f1f (this record's first commit; its
build inputs are e3ab29d's) with an empty HOME, run alone on the same
machine after the sign-off run had ended, passed ``ci: 15 passed, 0
failed`` in 478 s, both grade configurations' bench and the clock check's
fault case (158 s) among them.
