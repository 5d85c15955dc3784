.. ============================================================================
.. 17_frozen_and_schedule.rst : frozen at grade 1024, and make signoff's schedule
.. ============================================================================

=================================================================
Run 17: ``frozen`` at grade 1024, and a shorter ``make signoff``
=================================================================

Both parts ran on the databases of run 14 (the working build's, equal byte
for byte: ``bbc_channel/final.odb`` d8c4ea54..., ``bbc_top_eco1/final.odb``
dd2fbadb...), with signoff 1.6d, the version of run 16.

``frozen`` with the release's DEF as its start
==============================================

Run 16 left ``frozen`` open at both grade configurations as a 'tool:' row:
with the signed database as its start the check stops with ``frozen.start
is the final layout itself``. Run again here with the same configuration
(``signoff run signoff/bbc_channel_1024.toml --only frozen``), it stopped
the same way in 5 s.

The check also takes a DEF as its start ('signoff help logic', frozen). The
finish stage (flow/scripts/finish.tcl) writes ``final.def`` from the final
database beside ``final.odb`` and ``final.gds``, so the grade
configurations now name that DEF. ``signoff run ... --only frozen -v``:

=====================  ====================================  ======  ==============================
configuration          start                                 time    result
=====================  ====================================  ======  ==============================
bbc_channel_1024       build/bbc_channel/final.def           81 s    PASS 6 of 6: ports, pins,
                                                                     pin_order, outline, placement,
                                                                     clock_tree, 0 changes each
bbc_top_1024           build/bbc_top_eco1/final.def          100 s   PASS 6 of 6, 0 changes each
bbc_top_1024, probe    build/bbc_top/final.def (release      86 s    FAIL 4 of 6: placement 292
                       1.0's, before ECO 1)                          changes (removed cells),
                                                                     clock_tree 16 changes (added
                                                                     flops)
=====================  ====================================  ======  ==============================

Figures of both passing runs: ``cells_added=0 cells_removed=0
cells_resized=0 cells_moved=0 nets_rerouted=0``. The probe, a temporary
copy of the top's configuration with release 1.0's DEF as the start, shows
that the check reads the DEF: it finds the 292 cells that ECO 1 removed and
its 16 new flops, the counts of ECO 1's own frozen check (run 14). The
probe's configuration was not kept. The 'tool:' row is withdrawn from
signoff/pending.

The ``make signoff`` schedule
=============================

Commit 5a06248 rearranged scripts/signoff.sh so that each step starts as
soon as what it reads exists (the top's and ECO 1's synthesis and cones
beside the partition's layout; ECO 1's rounds from the top's final database
and parasitics, beside the top's views, netlist and hand-off stage, the
top's sign-off at 4 threads and the own checks; ECO 1's views and release
1.0's hand-off folders beside ECO 1's sign-off), and moved the top's release
run at the grade out of it (``make release-top-1024``).

Test
----

``THREADS=8 make signoff`` of commit 5a06248, in a fresh clone with an empty
HOME, on a copy of run 14's clean build from which ECO 1's whole folder, the
top's final parasitics, views, netlist, hand-off set and own-check folders
and every sign-off folder had been removed. The partition's and the top's
layout stages were current and did not run again; everything from the top's
final extraction on ran. It started at 14:56:39 and ended at 18:48:44 UTC
(``signoff: 33 passed, 3 failed``). The lock check was not applicable in
this clone, which had no lock to compare with (``there is no ... lock, so
nothing was compared``); the clean-run clone has one, as in run 14.

Every database came out byte for byte equal to run 14's (``md5sum``):
``bbc_channel/final.odb`` d8c4ea54, ``final.v`` 6f2279c3; ``bbc_top/cts.odb``
0cc62449, ``route.odb`` af85ee1f, ``final.odb`` 14c9839e;
``bbc_top_eco1/rounds/1/eco.odb`` 28870644, ``rounds/2/eco.odb`` 5475d14a,
``final.odb`` dd2fbadb, ``final.v`` 102d3479. ECO 1's rounds printed run
14's lines (``eco 1 round 2, extracted: slow setup 35.5 hold 34.7 ps; fast
setup 240.5 hold 9.3 ps; 0 electrical violators``).

Step times (s):

==============================  =====  ===========================================
step                            time   beside
==============================  =====  ===========================================
flow/bbc_top_synth+eco1_cones   170    the partition's stages (current here)
flow/bbc_top (final, extract)   259    signoff/bbc_channel 1,333,
                                       signoff/bbc_channel_1024 3,143 (whole
                                       and release run, 3 threads each)
flow/bbc_top_eco1               7,067  signoff/bbc_top 3,686 (4 threads),
                                       flow/bbc_top_views 368, own checks and
                                       fault cases of release 1.0 (2,341 in all)
signoff/bbc_top_eco1            2,496  signoff/bbc_top_1024 2,585, ECO 1's views
                                       415, eco1-paths 234, eco1-checks 1,178,
                                       grade-checks 584, strip-nets 109,
                                       release 1.0's hand-off folders 204
grade-paths                     526
release 1.1's hand-off folder   295
==============================  =====  ===========================================

Verdicts:

- ``SIGNOFF PASS bbc_channel: 27 passed``.
- ``SIGNOFF OPEN bbc_channel_1024: 21 passed``, open bench, coverage,
  mutants, gatesim, power, ir and goals (their rows in signoff/pending);
  ``frozen`` passed. Its release run: ``SIGNOFF FAIL``, the same seven
  checks, since a release run allows nothing open. This failed the step.
- ``SIGNOFF OPEN bbc_top_1024: 22 passed``, open the same seven and levels;
  ``frozen`` passed.
- ``SIGNOFF FAIL bbc_top: 27 passed; failed: levels, record`` and ``SIGNOFF
  FAIL bbc_top_eco1: 28 passed; failed: levels, record``. Without a report
  named for the partition's macro, levels took the newest run of the same
  layout under build/signoff: ``.../bbc_channel_1024.release/report.json
  says FAIL``. The power check then counted no partition power, 71.761 mW
  against the recorded 152.85 (4 x 20.27 mW short), which failed record.
  The old schedule ran the same grade release run before the top's sign-off
  and would have failed the same way; it had not been run whole.

Commit d4265d1 names ``build/signoff/bbc_channel/report.json`` as the
partition's report in both configurations. On the working build,
``--only levels`` then passed at both, and ``--only power`` at the top gave
``power_mw=152.85`` (``each bbc_channel counts with the 20.27 mW of its own
run``). Both whole runs were then made again from a clone of d4265d1 on the
test's build, side by side at 7 threads each (41 min each)::

    SIGNOFF PASS bbc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS bbc_top_eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults

with levels 1 of 1, record 17 of 17, and power 152.85 mW and 152.91 mW,
the recorded figures. Lock was not applicable in that clone, as above.

Length of a clean run
---------------------

The stages that the test did not repeat took 2,476 s (the partition) and
about 8,610 s (the top from floorplan to its final parasitics) in run 14.
With the test's times for the rest, a clean ``make signoff`` of this
schedule comes to about 2,476 + 8,610 + 7,067 + 2,585 + 821 = 21,559 s,
6 h 0 min, as run 14's 5 h 58 min: the earlier start of ECO 1 and its
cones gains about 15 minutes, and the grade's sign-off, grade-paths and
hand-off files at the end take about as much. ECO 1's step (rounds, fill,
GDS, extraction, netlist) took 7,067 s here beside the top's sign-off; its
two rounds took 6,129 s in run 13's eleventh try, pinned to eight cores.
