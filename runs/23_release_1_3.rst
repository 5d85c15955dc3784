.. ============================================================================
.. 23_release_1_3.rst : release 1.3 signed off, run 22's make signoff ended
.. ============================================================================

================================================================================
Run 23: run 22's clean ``make signoff`` of 81b12ce run to its end, release 1.3
================================================================================

Run 22's clean ``make signoff`` of commit 81b12ce (a fresh clone, an empty
HOME and an empty build folder) was stopped at 05:02 UTC on 2027-01-01,
in the fourth of the six groups of scripts/signoff.sh. Every step of the
first three groups had passed (27 steps, SIGNOFF PASS at ``bbc_channel``,
``bbc_channel_1024`` and ``bbc_top``). Run 23 ran the fourth to sixth
groups, which hold ECO 1's sign-off and release run, ECO 2's rounds and
ECO 2's sign-off at both configurations, so that one clean ``make signoff``
of a commit with ECO 2's steps reached its end.

The machine was run 22's (15 cores, 47 GB, Intel Xeon at 2.0 GHz, signoff
1.6d), with its clone and build folder as run 22 left them. The steps ran
from the clone's own scripts/signoff.sh, its lines 97 to 129 unchanged,
after its settings and scripts/steps.sh, under ``env -i`` with an empty
HOME, only the tool paths set and ``THREADS=8``, from 05:33:04 to 07:40:53
UTC. The clone had no local change before or after the run (``git
status``). A separate process reniced ECO 2's rounds to -5 (scheduling
only; the flow's thread counts are fixed). Every figure below is this
run's.

Steps
=====

Every step passed. The steps of the fourth group that run 22 had started
were run again from their start. The make stages of ECO 2 (``make eco2``)
found its patched sources and synthesis from the first group up to date
and ran its rounds on release 1.1's final database.

=========================================  ========  ===========================================
step                                       time (s)  result
=========================================  ========  ===========================================
signoff/bbc_top_eco1                       3,799     SIGNOFF PASS bbc_top_eco1, 31 passed
signoff/bbc_top_1024.release               4,285     SIGNOFF PASS bbc_top_1024, 31 passed
                                                     (release run)
eco1-views+paths+handoff_1.0               703       pass
flow/bbc_top_eco2 (``make eco2``)          3,440     pass; one round, clean on its own
                                                     extraction
eco1-checks+grade-checks                   2,648     pass
signoff/bbc_top_eco2                       2,652     SIGNOFF PASS bbc_top_eco2, 31 passed
signoff/bbc_top_eco2_1024.release          3,058     SIGNOFF PASS bbc_top_eco2_1024, 31 passed
                                                     (release run)
eco2-views+checks+grade-checks             2,049     pass
handoff/release_1.1                        291       pass
grade-paths/bbc_top                        328       pass
handoff/release_1.3                        261       pass
=========================================  ========  ===========================================

The script ended with ``signoff: 11 passed, 0 failed``. With run 22's
part (27 steps passed, none failed), all 38 steps of ``make signoff``
passed. The lock check passed in every sign-off run (2 of 2 items at ECO
2's, 0 of 46 locked files missing or changed).

Sign-off of release 1.3
=======================

The sign-off command's lines:

.. code-block:: text

   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bbc_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS bbc_top_eco2_1024: 31 passed; not applicable: antenna, rebuilt, faults

The goals of ``bbc_top_eco2`` in its report: ``cells_added`` 11 (at most
40), ``cells_removed`` 2 (at most 20), ``cells_moved`` 3 (at most 3),
``nets_rerouted`` 60 (at most 300), the throughput 250 MS/s and the die
area 47,245 um^2. The record check compared the run's figures with those
that run 20 recorded in runs/signoff.csv and passed (17 of 17 items at
1.0 GHz).

The figures of both runs are listed in this table.

==================================  =========================  =========================
figure                              bbc_top_eco2 (whole run)   bbc_top_eco2_1024 (release)
==================================  =========================  =========================
setup, worst (func, SS)             +35.7 ps                   +12.3 ps
hold, worst (shift, FF)             +6.5 ps                    +6.5 ps
hold, func, FF                      +10.0 ps                   +10.0 ps
bench runs, throughput              21 of 21, 250 MS/s         21 of 21, 256 MS/s
coverage, lines / branches          99.0% / 95.4%              99.0% / 95.4%
mutants, all / control              100% / 90%                 96.7% / 85% (own bench
                                                               alone)
power (TT, workload), estimate      152.9 mW                   156.2 mW
static drop VDD / VSS, estimate     1.16% / 1.09%              1.18% / 1.10%
synthesized cells, cell area        31,549, 4,357.7 um^2       the same
DRC, LVS, routing                   pass                       pass
==================================  =========================  =========================

Own checks of release 1.3
=========================

``make eco2-checks`` and ``make eco2-grade-checks`` passed, after ECO 2's
hand-off views (``make -C flow -f eco2.mk handoff``):

* flat timing with the four partitions linked in, 1.0 GHz: setup +78.0 ps
  (func, SS), hold +10.0 ps (func and shift, FF), no path failed; at the
  grade: setup +31.2 ps (func, SS), hold +10.0 ps, no path failed;
* level targets: 24 passed, 0 failed at both rates (core_clk insertion
  439.2 ps and skew 37.7 ps at SS, SLVT share 20.1%, hold-buffer area
  3.14%, every SRAM clock offset within 120 ps);
* scan shift at gate level: ``24 chains, 24 pass, 0 fail, 1458 shifts of a
  192-bit pattern``, chain 21 true with 1,258 flops and chain 23 true with
  276; four-state: ``0 unknown in the window from 207.5 to 464.1 ns``;
* pin order: ``PIN ORDER PASS bbc_top: 363 signal pins and 2 supply pins``;
* reset lead at 1.0 GHz and at the grade:

  .. code-block:: text

     reset_lead core_rst_n slow bbc_top.func.sdc: period 1000.0 ps, worst slack 584.7 ps at u_axi_regs/s_axi_rdata[13]$_SDFFE_PN0P_/D, lead 415.3 ps
     reset_lead cfg_rst_n  slow bbc_top.func.sdc: period 2000.0 ps, worst slack 1611.9 ps at u_axi_regs/nco_word[1][1]$_SDFFCE_PN0P_/D, lead 388.1 ps
     reset_lead core_rst_n fast bbc_top.func.sdc: period 1000.0 ps, worst slack 732.0 ps at u_axi_regs/high_latch[13]$_SDFFE_PN0P_/D, lead 268.0 ps
     reset_lead cfg_rst_n  fast bbc_top.func.sdc: period 2000.0 ps, worst slack 1782.6 ps at u_axi_regs/nco_word[3][27]$_DFFE_PP_/D, lead 217.4 ps

  and the same leads under bbc_top_1024.func.sdc (slack 561.3, 1,565.0,
  708.6 and 1,735.8 ps); its fault case on release 1.1's database:
  ``eco2-reset-lead-fault: release 1.1's database fails, as it must``.

ECO 1's own checks and those at the grade passed (flat timing
0 failed at both rates, level targets 24 passed, scan shift, four-state
and pin order pass).

Databases and hand-off
======================

ECO 2's databases equal run 20's byte for byte (``md5sum``, first eight
digits): rounds/1/eco.odb 2e47ec24..., final.odb ee477772..., final.v
2a564ded..., and synth.v 97dfc4c9... as in run 22. Release 1.1's final
database is dd2fbadb..., as in run 14. The layout picture runs/top_eco2.png
was drawn from run 20's final database, which this one equals.

The hand-off folder build/bbc_top_eco2/handoff/ holds 19 files in its
MANIFEST.txt, among them the grade's SDC of both modes and both offsets
tables. Its LEF has the SHA-256 of releases 1.0's and 1.1's (dba1ef50...).

CI trial
========

A fresh clone of commit 19300ea (this record's first form, the same build
inputs as 81b12ce) ran ``.ci/run`` with an empty HOME alone after the
run: ``ci: 16 passed, 0 failed`` in 836 s (07:44:13 to 07:58:09 UTC).

Time
====

Run 22's part took 5 h 40 min (23:21:46 to 05:02 UTC), of which the 38
minutes of the fourth group were run again here. Run 23's part took 2 h
08 min. A clean ``make signoff`` with ECO 2's steps therefore takes about
7 h 10 min on this kind of machine.
