.. ============================================================================
.. 18_bench_clocks.rst : the benches' clocks mended, and the grade's function
.. ============================================================================

=======================================================================
Run 18: the benches' clocks at any period, and grade 1024's function
=======================================================================

This run mends the clock generation of the three benches that make clocks
(tb/bbc_tb.sv, tb/bbc_counter_tb.sv, tb/bbc_channel_tb.sv), checks the
clocks inside the benches, and measures at 0.9765625 ns what run 16 could
not: bench, coverage, mutants, gate-level runs, power, drop and throughput
at both grade levels. Everything here ran on a new machine with an empty
build folder, signoff 1.6d, Verilator 5.046. The commits are 3708c7b (the
mend), b9fc9b4 (the schedule, the fault in CI and ``make signoff``, the
grade rows out of signoff/pending; the same benches), b03547c (ECO 1's
cones after the partition's views, the period sweep, the first grade rows
of runs/signoff.csv) and ad28a18 (scan_clk at 100 MHz at every period,
the top's grade power). Each figure below names the commit or run that gave
it.

The mend
========

Release 1.1's benches (run 16) placed each clock edge by a relative delay
from the last one, at 1 ps precision, and found the ADC clocks' next rising
edge by comparing two floating-point sums that are equal in exact
arithmetic. At any period but 1.0 ns the half periods rounded apart
(core_clk and cfg_clk drift 2 ps per cfg cycle at 0.9765625 ns) and about
one ADC edge in five was dropped.

The new file tb/bbc_tb_clocks.sv holds what the three benches share:

- package ``bbc_tb_clock_pkg``: ``grid_ps(period, position)`` gives the
  time in ps of a grid point from its own position, rounded once, so that
  rounding never accumulates; ``adc_rise_ps`` the same for an ADC grid
  shifted by its phase; ``adc_rise_index`` the first ADC grid point that
  leaves at least half a period of low time after a falling edge, taken
  from that edge's exact time (1e-6 of a period absorbs the rounding of
  the real sums, so a whole edge is never lost); ``wait_until_ps`` waits to
  an absolute time.
- module ``bbc_tb_clock_check``: the clock check (below).

In each bench, core_clk and cfg_clk come from one process on the half
period grid, cfg_clk toggling in the same step as every other core rising
edge (from the first or the second with ``+cfg_phase``), so each cfg_clk
edge is a core_clk edge at every period. scan_clk runs at 100 MHz from
2.5 core periods on (7.5, 12.5, 17.5 ... ns at 1.0 ns; since ad28a18, see
the top's power below). Each ADC clock rises on the core grid shifted by its
phase, from the next grid point after its last fall's exact time plus half
a period, and falls half a period later. The partition bench's monitor
samples at 0.75 + n periods on the same grid.

The throughput line ``FIGURE sideband_msps`` is now the count of beat
intervals between the first counted beat and the last, over the simulated
time between them: (beats - 1) x 1000 / (t_last - t_first) in ns. With one
beat per 4 cycles this equals release 1.1's beats x 1000 / (frames x 4 x
period) at 1.0 ns (250.0 before and after, table below). A run with fewer
than two counted beats, or no time between them, fails instead of printing
a figure (release 1.1 would have divided by its frame count).

The diff against release 1.1
----------------------------

runs/18_bench_diff.txt holds ``git diff 7bd21ab ad28a18`` of the three
files (generated; its header says so). Its 58 hunks (``git diff -U0``)
fall in these classes:

======================  =====  =====  ==========================================
file                    added  taken  hunks, by class
======================  =====  =====  ==========================================
tb/bbc_tb.sv            64     28     import of the clock package (1); clock
                                      generation between the markers ``clock
                                      generation: begin`` and ``end`` (scan,
                                      core and cfg, ADC: 14); the clock check's
                                      instance and its call in ``finish_run``
                                      (2); the throughput line: two time stamps
                                      declared, reset and taken, and the
                                      figure's formula (8)
tb/bbc_counter_tb.sv    52     25     import (1); clock generation (scan, core
                                      and cfg, ADC: 15); clock check and its
                                      call (2)
tb/bbc_channel_tb.sv    39     10     import (1); clock generation (core, ADC:
                                      8); the end marker with the clock check's
                                      instance (1) and its call (1); the
                                      monitor's sample times on the grid (4)
======================  =====  =====  ==========================================

No test, stimulus, reset length, drive point, check or expected value
changed, and no scaffold file (the package tb/bbc_tb_pkg.sv and the other
benches are locked and passed the lock check, below). ECO 1's bench patch
(eco/eco1/tb.patch) loses its two hunks that gave the ADC next-edge test a
1 fs tolerance, which the new generator makes moot; its other hunks only
move by the lines above. The design and configuration files list the new
file (designs/*.json, signoff/*.toml; the grade's design files rewritten by
``make grade-files``).

The clock check
===============

``bbc_tb_clock_check`` watches the clocks of its bench and fails the run
(``BENCH FAIL clock check: ...``) on:

- each clock's rising edges against elapsed time over its period, within
  one edge: core_clk, cfg_clk (2 periods) and scan_clk (10) over the run,
  each ADC clock over each stretch of steady phase;
- each core_clk rising edge away from its grid point, each cfg_clk edge
  away from a core_clk rising edge's grid point, and cfg_clk rising edges
  not two core periods apart (1:2);
- an ADC clock's high time other than half a period, its low time other
  than half a period at a steady phase, or across a phase change shorter
  than half a period or as long as one and a half (a dropped or an added
  edge), and a rising edge off the grid of its phase (1.1 ps tolerance).

Each bench calls ``final_check`` before its verdict.

A finding on the simulator: Verilator 5.046 misses an edge of a signal for
every process when another process resumes from a delay in that time step
and then waits on an edge of the same signal. The benches' monitors do that
at each core_clk falling edge (``@(posedge core_clk); #(0.5 * period)``),
and an earlier version of the check that counted core_clk's falling edges
missed edges (a trial before commit 3708c7b, on an earlier machine, whose
log is not kept). The check therefore counts and waits for no falling
edge of core_clk; it checks core_clk's rising edges against the grid, and
each cfg_clk edge that it sees against the core grid, counting only
cfg_clk's rising edges. A missed rising edge of either would show as a
count or grid mismatch, and none did. The ADC clocks' falling edges are
watched, since no process of the benches resumes on them. (After b9fc9b4
the check's comment in tb/bbc_tb_clocks.sv was corrected to say this; the
code is the same.)

The check on a bad input
------------------------

``make clock-check-fault`` (scripts/clock_check_fault.sh) splices release
1.1's clock generation (tests/faults/released_clocks.sv, the text between
the markers at 7bd21ab with ECO 1's patch applied) into the top bench,
builds it and runs the workload at 0.9765625 ns. It passes only if the run
ends in BENCH FAIL with the check's reports of an ADC clock's low time and
of core_clk or cfg_clk off the grid. In CI's trial of b9fc9b4 (170 s)::

    spliced: lines 223 to 294 of tb/bbc_tb.sv replaced by 68 fixture lines
    BENCH FAIL clock check: core_clk rising edge 1 at 976 ps, its grid point at 977 ps
    BENCH FAIL clock check: core_clk rising edge 2 at 1952 ps, its grid point at 1953 ps
    BENCH FAIL clock check: core_clk rising edge 3 at 2928 ps, its grid point at 2930 ps
    BENCH FAIL clock check: adc_clk[0] low for 1.4650 ns before 3.030 ns at a steady phase of 100 ps
    ...
    clock-check-fault: the clock check refused release 1.1's clock generation at 0.9765625 ns

The 1.4650 ns low time is a dropped edge (three half periods). The same
step runs in CI and in ``make signoff``.

Periods from 0.95 to 1.05 ns
============================

``make period-sweep`` (scripts/period_sweep.sh, new) builds the three
benches with Verilator and runs all 16 runs that the configurations give
them (the top's 12, the counter run, the partition's 3) at 0.95, 0.9765625,
1.0 and 1.05 ns. On b9fc9b4 every one of the 64 ended BENCH PASS with no
failure line, and so did all 64 again on the benches with scan_clk at 10 ns
(the closing commit's, below); the workload's throughput, the same in
both:

===========  ==============
period (ns)  sideband_msps
===========  ==============
0.95         263.2
0.9765625    256.0
1.0          250.0
1.05         238.1
===========  ==============

Its bad input is release 1.1's three benches (``TB=DIR``, the files of
7bd21ab): at 0.9765625 ns 15 of the 16 runs failed (every top run, e.g.
``channel 0 case work0 first beat e9f41ded after the hold is no expected
beat``, and the three partition runs, e.g. ``smp_* changed on an edge
ending frame phase 3``), and the sweep failed. The counter run passed with
release 1.1's bench: its checks are on the counters' high bits, which the
dropped ADC edges do not reach.

Release 1.1's results at 1.0 ns
===============================

The bench, coverage and mutant checks were run at 1.0 ns with release
1.1's benches (a clone of 7bd21ab) and with the mended ones (CI's trial of
b9fc9b4 for the partition and the top, the same ``--only
lock,design,bench,mutants,coverage`` runs; for ECO 1 the same run in the
working tree at b9fc9b4, whose benches are b9fc9b4's), and
``scripts/function_table.py`` set the two reports side by side: every
bench item with its text, the figures, the coverage items and notes, the
mutant items, scores and survivors (paths cut to rtl/, run folders to RUN/;
simulation times left out).

==============  ====================  =====================  ================
configuration   before (7bd21ab)      after (b9fc9b4)        entries differ
==============  ====================  =====================  ================
bbc_channel     bench 16 of 16,       the same               0 of 40
                coverage 100% /
                100%, mutants 93.3%
                / 85.0%, survivors
                16 and 104
bbc_top         bench 21 of 21,       the same               0 of 45
                coverage 99.0% /
                94.9%, mutants 96.7%
                / 85.0%, survivors
                96 and 102
bbc_top_eco1    bench 21 of 21,       the same               0 of 45
                coverage 99.0% /
                95.3%, mutants 96.7%
                / 85.0%, survivors
                95 and 101
==============  ====================  =====================  ================

These are run 14's figures (release 1.1's record: coverage 100% / 100% and
99.0% / 94.9%, mutants 93.3% / 85% and 96.7% / 85% by the design's own
bench, survivors 95 and 101 at ECO 1 and 96 and 102 at release 1.0's top).
``bench_cycles`` 6,980 and ``bench_sideband_msps`` 250 equal the recorded
figures. The table script's bad input: the partition's report at 1.0 ns
against its grade report gave ``5 of 40 entries differ`` (the three
throughput figures, 250.0 against 256.0, and the two clock items) and exit
1.

At grade 1024
=============

Both grade configurations were run with the mended benches at 0.9765625
ns. The partition's whole sign-off is the one that ``make signoff`` ran in
the clean run below (``signoff run signoff/bbc_channel_1024.toml -j 3`` on
the rebuilt layout); the top's bench, coverage and mutants come from
``signoff run signoff/bbc_top_1024.toml -j 3 --only
lock,design,bench,coverage,mutants,goals --record`` on ECO 1's patched
RTL, and its gate-level runs, power and drop from its release run on the
clean run's databases with the benches of ad28a18 (below).

============================  ==============================  ==============================
check (grade 1024)            bbc_channel_1024                bbc_top_1024
============================  ==============================  ==============================
bench                         PASS 16 of 16 items: the 12     PASS 21 of 21 items: the 12
                              runs, the dut, 2 clocks, the    runs, the dut, 7 clocks, the
                              reset                           reset
extra benches (period sweep)  3 of 3 runs pass                the counter run passes
bench_sideband_msps           256 (goal at least 256)         256
bench_cycles                  6,980                           6,980
coverage, lines / branches    100.0% / 100.0%                 99.0% / 95.3%
mutants, all / control        93.3% / 85.0%, survivors 16     96.7% / 85.0%, survivors 95
                              and 104 (as at 1.0 ns)          and 101 (as at 1.0 ns)
gatesim                       PASS 24 of 24 items             PASS 24 of 24 items
power (TT, workload)          20.758 mW (1.0 ns: 20.273 mW)   156.166 mW (1.0 ns: 152.91 mW)
ir, static                    0.419% VSS, 0.412% VDD (1.0     1.179% VDD, 1.105% VSS (1.0
                              ns: 0.409% / 0.402%)            ns: 1.159% / 1.086%)
============================  ==============================  ==============================

The partition's whole run at the grade passed 28 checks, every one but
``record``, which failed on the three figures that run 16 could not
measure (``3 figures are not in runs/signoff.csv (--record writes them):
bench_cycles, bench_sideband_msps, power_mw``): the clean run's commit
predates their rows (below). Its power check reads the workload at the
grade's period (``runs core_clk at 0.97656 ns, and the mode func signs it
off at 0.97656 ns``); the energy of the workload is the same at both
periods (141.50 and 141.51 nJ over 6,817 and 6,980 ns), so the power rises
by 1.024 as the period shrinks, 20.27 to 20.76 mW. The sign-off command's
own clock monitor read ``period_ns is 0.9765625; the runs applied 0.9766 ns``
for core_clk and ``0.9766, 0.9769 ns`` for the ADC clocks (edges rounded to
1 ps).

At the top the power counts each partition with the 20.76 mW of its own
grade run and each SRAM with the assumed 2 mW, so it and the drop are
estimates as at 1.0 GHz. The release run's mutant check, which judges the
design's own bench alone, lists the survivors 13 and 93 besides 95 and 101
(the histogram count's bit 38 and its saturation, which the counter run
catches and a release run does not count), as run 14's release run of ECO
1 did.

The record
==========

The grade's figures that run 16 could not measure were written to
runs/signoff.csv by the sign-off command itself, each with ``--record`` on
the checks that make them.

In the working tree (the first two read only the RTL; the other two with
build/ on the clean run's databases)::

    signoff run signoff/bbc_channel_1024.toml -j 2 --only lock,design,bench,coverage,mutants,goals --record
        bbc_channel_1024: bench_cycles 6980, bench_sideband_msps 256
    signoff run signoff/bbc_top_1024.toml -j 3 --only lock,design,bench,coverage,mutants,goals --record
        bbc_top_1024: bench_cycles 6980, bench_sideband_msps 256
    signoff run signoff/bbc_channel_1024.toml -j 2 --only power --record
        bbc_channel_1024: power_mw 20.758
    signoff run signoff/bbc_top_1024.toml -j 6 --only power,ir --record   (benches of ad28a18, below)
        bbc_top_1024: power_mw 156.166

The ``goals`` check of the first two failed in those runs only because
``--only`` left out the layout's figures (``this run measured no figure
die_area_um2``); it passed in the whole run.

With these rows, a release run of the partition at the grade on the clean
run's build (``signoff run signoff/bbc_channel_1024.toml -j 3 --release``,
working tree at b03547c) gave ``SIGNOFF PASS bbc_channel_1024: 29 passed;
not applicable: macros, antenna, rebuilt, levels, faults``.

The clean ``make signoff`` of b9fc9b4
=====================================

``scripts/signoff.sh`` at commit b9fc9b4 was run from a clean clone with
an empty HOME and an empty build folder, ``THREADS=8 make signoff``,
started at 21:29 UTC, 18 minutes into the session (after CI's trial, which
ran alone first), and ended at 00:25 UTC: 2 h 56 min, ``signoff: 30
passed, 3 failed``. This machine ran the flow's chain about twice as fast
as run 14's (the top's layout 4,228 s against about 8,610 s; ECO 1's step
3,134 s against 7,067 s). Every database came out byte for byte equal to
run 14's (``md5sum``):

==============================  ==============  ==============
file                            run 14          run 18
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

The sign-off verdicts of the run::

    SIGNOFF PASS bbc_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS bbc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS bbc_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF FAIL bbc_channel_1024 (not signed off): 28 passed; failed: record; ...
    SIGNOFF FAIL bbc_top_1024 (not signed off): 27 passed; failed: power, ir, levels, record; ...

At 1.0 GHz the figures are run 14's: setup +28.9 ps and hold +11.1 ps in
the partition, +35.4 / +6.8 ps at release 1.0's top and +35.5 / +5.6 ps at
ECO 1; power 20.27 mW, 152.85 mW and 152.91 mW; drop 0.41% and 1.16%
(VDD) / 1.09% (VSS); at the tops gate-level runs 24 of 24, coverage 99.0% /
94.9% and 99.0% / 95.3%, mutants 96.7% / 85% by the design's own bench,
survivors 96 and 102, and 95 and 101. Every own check and fault case
passed, the clock check's among them (180 s), and both hand-off steps.

The three failed steps:

- ``flow/bbc_top_synth+eco1_cones`` (157 s): ECO 1's cones read the
  partition's slow timing view (flow/bbc_top_eco1/netlist_json.tcl), which
  the schedule of 5a06248 did not wait for: ``ERROR: File
  .../build/bbc_channel/views/bbc_channel_slow.lib not found``. Run 17 had
  not shown it, as it started from a copy of run 14's build. ``make eco1``
  built the cones later in the same run, as a prerequisite, and ECO 1's
  databases are run 14's. Commit b03547c moves the cones into ``make
  eco1`` and keeps ECO 1's synthesis beside the partition's layout.
- ``signoff/bbc_channel_1024+grade-paths``: the partition's whole run at
  the grade failed ``record`` only, on the figures that b9fc9b4 had not yet
  recorded, so make stopped before its release run and grade-paths.
- ``signoff/bbc_top_1024.release``: ``record`` (the same), ``levels`` (the
  partition's grade run says FAIL), and ``power`` and ``ir`` on a cause of
  the bench (next section).

The top's power at the grade and scan_clk
=========================================

The top's power check at the grade refused the workload run::

    fail period/scan_clk: the workload test=workload,cfg_phase=0 runs scan_clk at 9.7656 ns,
    and the mode func signs it off at 10 ns; pass the bench that period in power.workload

and the drop check, which needs the power, stopped (``the workload's power
is not known``). Release 1.1's benches, and the mend of 3708c7b, ran
scan_clk at ten core periods, which is the specification's 100 MHz at 1.0
ns only; the grade's design file said so (``scan_clk`` at 9.765625 ns in
the bench, 10 ns in the SDC). The requirements fix scan_clk at 100 MHz, so
the benches now run it at 10 ns at every core period: its edge n stands at
2.5 core periods plus n half scan periods (``scan_edge_ps`` in
tb/bbc_tb_clocks.sv), which gives the same edges as before at 1.0 ns (7.5,
12.5, 17.5 ... ns) and 10 ns at the grade. The clock check counts scan_clk
against 10 ns. ``scripts/grade_sdc.py`` writes the bench period of 10 ns
into designs/bbc_top_1024.json. This is a change of clock generation only;
the func runs hold test_mode low, so scan_clk reaches no register in them.

With the benches of ad28a18 the top's power check passed on the same
database: ``period/scan_clk: the workload test=workload,cfg_phase=0 runs
scan_clk at 10 ns, and the mode func signs it off at 10 ns``, 156.2 mW,
and the drop 1.179% (VDD) and 1.105% (VSS); ``--only power,ir --record``
wrote ``power_mw`` 156.166. The whole sign-off of the partition at the
grade was then made again into its own folder, which the top's ``levels``
check reads, and the top's release run followed, both on the clean run's
databases in the working tree with ad28a18's benches::

    signoff run signoff/bbc_channel_1024.toml -j 8
    SIGNOFF PASS bbc_channel_1024: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    signoff run signoff/bbc_top_1024.toml -j 10 --release
    SIGNOFF PASS bbc_top_1024: 31 passed; not applicable: antenna, rebuilt, faults

The top's release run: bench 21 of 21, coverage 99.0% / 95.3%, mutants
96.7% / 85% with survivors 13, 93, 95 and 101, gate-level runs 24 of 24,
drc 3 of 3 (932 s), levels 1 of 1, goals 3 of 3, record 17 of 17; setup
+12.1 ps and hold +5.6 ps, run 15's figures. ECO 1's bench, coverage and
mutants at 1.0 ns with these benches again equal release 1.1's (0 of 45
entries differ), and the period sweep passed 64 of 64.

These grade runs are not release 1.2's sign-off, which needs one clean
``make signoff`` of a single commit; that run has not been made.

CI
==

A clean-clone trial of b9fc9b4 with an empty HOME, alone on the machine,
passed 15 of 15 steps in 542 s: both grade configurations' bench passed
(16 of 16 and 21 of 21, where run 16's ended OPEN), and so did the new
``clock-check/fault`` step. A second trial, of b824e2d (the benches of
ad28a18), alone, passed 15 of 15 in 452 s; its function runs at 1.0 ns
against release 1.1's again gave 0 of 40 (partition) and 0 of 45 (top)
entries that differ.
