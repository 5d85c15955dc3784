.. ============================================================================
.. 16_grade_1024_signoff.rst : whole sign-off of both levels at grade 1024
.. ============================================================================

=================================================================
Run 16: whole sign-off of both grade 1024 configurations, OPEN
=================================================================

Build
=====

The working build's databases (equal to run 14's, runs/15_grade_1024_timing.rst)
were signed off whole with the grade's configurations, one after the other,
each with ``--record``::

    signoff run signoff/bbc_channel_1024.toml -j 6 --record
    signoff run signoff/bbc_top_1024.toml -j 12 --record

The verdicts::

    SIGNOFF OPEN bbc_channel_1024 (not signed off): 20 passed; open: bench, coverage, mutants, gatesim, frozen, power, ir, goals; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN bbc_top_1024 (not signed off): 21 passed; open: bench, coverage, mutants, gatesim, frozen, power, ir, levels, goals; not applicable: antenna, rebuilt, faults, record

Every check on the layout and on timing passed: size, structure, equiv,
rtl, crossings, placement, grid, routing, parasitics, electrical, slack (30
of 30 and 36 of 36), corners, clocks, constrained, exceptions, sdc, lvs and
DRC (on 36 of the partition's 91 windows and 99 of the top's 493, as in run
14; 913 s and 1,291 s). The figures, among them setup +5.5 ps and +12.1 ps
at SS and hold +11.1 ps and +5.6 ps at FF, are those of run 15, and 12
figures of each level went into runs/signoff.csv.

The open checks
===============

Every open check but ``frozen`` follows from one cause: no run of the
testbench passes at the grade's period. The testbench's ADC clock
generator finds its next rising edge on a grid of the period and then
tests ``next_rise < $realtime + 0.5 * period``. After each falling edge the
two sides are equal in exact arithmetic, and in floating point the left one
comes out smaller for about one edge in five at any period other than
1.0 ns, so that edge is dropped. A model of the loop in Python gave 7,151
to 7,442 rising edges in 9 us at 0.9765625 ns, where 9,216 are due, and
9,000 of 9,000 at 1.0 ns. The sign-off command's clock monitor printed
counts of 4,220 to 7,148 for the ADC clocks against 9,000 for core_clk at
0.976 ns. The bench
also keeps time to 1 ps, so at 0.9765625 ns it rounds core_clk's half
period to 0.488 ns and cfg_clk's whole period to 0.977 ns, and the two
related clocks drift apart by 2 ps in every cfg cycle.

The same compiled bench was run by hand on the workload with other periods:
it passes at 1.0 ns and fails at 1.02, 0.999, 0.99, 0.98, 0.976, 0.974,
0.972, 0.970, 0.968 and 0.966 ns, all twelve runs at each period from 0.976
to 0.966 ns. The testbench is a locked file, which the project cannot
mend, so the bench, coverage, mutant, gate-level, power, drop and
throughput checks of both grade configurations stand in signoff/pending,
and the top's ``levels`` check with them, since the partition's grade run
is OPEN. Nothing was measured at the grade's period for power or drop.
Scaled by 1.024 from run 14, the dynamic share of the power would rise to
at most 20.8 mW per partition and 156.6 mW for the block, and the static
drop to at most 0.42% and 1.19%, an estimate made from arithmetic and not
from a run.

``frozen`` is open for another cause. The grade carries the released
layouts, so its [frozen] table starts from the database that the
configuration signs off, and the check refuses that start:
``error run: frozen.start is the final layout itself``. A first attempt of
this run, with each layout copied into a folder of its own and signed off
there, was refused the same way, so the check compares content and cannot
show that an unchanged layout is unchanged. It stands in signoff/pending as
a 'tool:' row. The configurations name the released database and GDS
themselves, and the pin order check of ``make grade-checks`` (run 15)
stands in.

Not run
=======

``signoff run --release`` was not run on the grade configurations: with
open checks it cannot pass. ``make signoff`` from a clean checkout has not
run at this commit.
