.. ============================================================================
.. index.rst : table of the flow runs
.. ============================================================================

=========
Run table
=========

Each run that reached a stage is listed in this table, with the record that
describes it. Setup is the func-mode WNS at SS and hold the func-mode WNS at
FF, with ideal clocks in runs 02 and with extracted parasitics and the built
tree, as sign-off reads them, in runs 04, 05 and 07 and in run 09's
sign-off row; run 06 and run 09's tree row give the flow's estimate after
the top's tree, and run 09's route row the flow's own extraction. Overflow is the placer's or the
global router's. DRC is the router's own count on a routed database; the
kit's deck has not run.

====  ===========  =======================  ==========  =====  =========  ========  ===  ============  =============================
run   level        stage reached            WNS (ps)    TNS    hold (ps)  overflow  DRC  area (um^2)   record
====  ===========  =======================  ==========  =====  =========  ========  ===  ============  =============================
01    bbc_channel  synthesis                                                              3,816         01_trial_synthesis.rst
01    bbc_top      synthesis                                                              3,806         01_trial_synthesis.rst
02    bbc_channel  global placement         +15.6       0      -2.3       0               4,067         02_placement.rst
02    bbc_top      global placement         +155.0      0      -14.1      0               4,061         02_placement.rst
03    both         bench, coverage,                                                                     03_function.rst
                   mutants (RTL)
04    bbc_channel  GDS, sign-off timing     +40.8       0      +8.0       0         0    4,209         04_channel_route.rst
                   and layout groups
05    bbc_channel  whole sign-off, PASS     +28.9       0      +11.1      0         0    4,329         05_channel_signoff.rst
06    bbc_top      clock tree (5 tries)     +35.3       0      +7.4                      4,228         06_top_clock_tree.rst
07    bbc_channel  own checks               +28.9       0      +11.1                                   07_own_checks.rst
08    bbc_top      global route, stopped    +19.9       0      -20.3      9,166                        08_top_route.rst
09    bbc_top      clock tree               +24.2       0      +7.9                      4,187         09_top_layout.rst
09    bbc_top      detailed route           +37.8       0      -11.0      0         2    4,316         09_top_layout.rst
09    bbc_top      ECO, first try stopped                                           2                  09_top_layout.rst
09    bbc_top      whole sign-off, FAIL     +37.8       0      +9.2                 2    4,316         09_top_layout.rst
                   (route-stage database)
09    bbc_top      ECO and GDS              +26.0       0      -8.5       0         0    4,320         09_top_layout.rst
09    bbc_top      whole sign-off,          +26.1       0      +9.8                 0    4,320         09_top_layout.rst
                   recorded, FAIL
10    bbc_top      clock tree               +24.2       0      +7.9                      4,187         10_top_closure.rst
10    bbc_top      detailed route           +60.4       0      +6.9       0         0    4,304         10_top_closure.rst
10a   bbc_top      ECO, GDS, whole          +60.4       0      +10.3                0    4,307         10_top_closure.rst
                   sign-off, recorded,
                   FAIL
10b   bbc_top      ECO, GDS, whole          +60.4       0      +10.3                0    4,330         10_top_closure.rst
                   sign-off, recorded
11    bbc_top      detailed route (trial    +35.5       0      +3.9       0         0                  11_strip_bus.rst
                   on run 10's tree)
11    bbc_top      ECO round 1 (trial)      +35.4       0      +11.4                0                  11_strip_bus.rst
11    bbc_top      whole sign-off of the    +35.5       0      +10.7                0    4,310         11_strip_bus.rst
                   trial, FAIL (shift hold
                   -5.7 ps at FF)
12    bbc_channel  clean rebuild, sign-off  +28.9       0      +11.1                0    4,329         12_release.rst
                   and release run, PASS
12    bbc_top      clean rebuild (make      +35.4       0      +10.6      0         0    4,313         12_release.rst
                   signoff), ECO in one
                   round, release run,
                   PASS
13    bbc_top      ECO 1, first try:                                                490                13_eco1.rst
                   detailed route stalled
13    bbc_top      ECO 1, second try:                                               354                13_eco1.rst
                   stopped (equiv refused
                   the edit list)
13    bbc_top      ECO 1, third try: edit                                                              13_eco1.rst
                   list placed, equiv and
                   frozen PASS (unrouted)
13    bbc_top      ECO 1, fourth try:                                                                  13_eco1.rst
                   global route stopped
13    bbc_top      ECO 1, fifth try:                                                321                13_eco1.rst
                   route stopped (markers
                   carried over)
13    bbc_top      ECO 1, sixth try:        -523.1             -35.7                0                  13_eco1.rst
                   round 1 routed, own
                   extraction
13    bbc_top      ECO 1, seventh try:      -138.3             -23.6                0                  13_eco1.rst
                   round 1 routed, own
                   extraction
13    bbc_top      ECO 1, eighth try:       -68.0              +8.3                 0                  13_eco1.rst
                   round 2 routed, own
                   extraction
13    bbc_top      ECO 1, ninth try:        +34.4              -36.7                0                  13_eco1.rst
                   round 1 routed, own
                   extraction
13    bbc_top      ECO 1, ninth try,        +34.3              +9.7                 0                  13_eco1.rst
                   round 2 (far loads,
                   hold), own extraction
13    bbc_top      ECO 1, eleventh try:     +35.5              +8.9                 0                  13_eco1.rst
                   round 1 routed, own
                   extraction
13    bbc_top      ECO 1, eleventh try:     +35.5              +9.3                 0                  13_eco1.rst
                   round 2 (far loads),
                   own extraction
13    bbc_top      ECO 1, eleventh try:     +35.5       0      +10.0                0    4,357         13_eco1.rst
                   fill, GDS, whole
                   sign-off, recorded,
                   PASS (working tree)
14    bbc_channel  clean make signoff of    +28.9       0      +11.1                0    4,329         14_release_1_1.rst
                   7bd21ab (release 1.1),
                   rebuilt byte for byte,
                   PASS
14    bbc_top      clean make signoff of    +35.4       0      +10.6      0         0    4,313         14_release_1_1.rst
                   7bd21ab, release 1.0's
                   top rebuilt byte for
                   byte, PASS
14    bbc_top      ECO 1 (release 1.1) in   +35.5       0      +10.0                0    4,357         14_release_1_1.rst
                   the clean make signoff,
                   two rounds, whole
                   sign-off and release
                   run, PASS
15    bbc_channel  release 1.1's layout     +5.5        0      +11.1                          4,329         15_grade_1024_timing.rst
                   timed at grade 1024
                   (sign-off timing only)
15    bbc_top      release 1.1's layout     +12.1       0      +10.0                          4,357         15_grade_1024_timing.rst
                   timed at grade 1024
                   (sign-off timing only)
16    bbc_channel  whole sign-off at grade  +5.5        0      +11.1                0    4,329         16_grade_1024_signoff.rst
                   1024, recorded, OPEN
                   (bench at the grade)
16    bbc_top      whole sign-off at grade  +12.1       0      +10.0                0    4,357         16_grade_1024_signoff.rst
                   1024, recorded, OPEN
                   (bench at the grade)
17    both         frozen at grade 1024                                                                17_frozen_and_schedule.rst
                   (DEF start), PASS;
                   make signoff from ECO 1
                   on, databases equal to
                   run 14's
18    both         benches' clocks mended;                                                             18_bench_clocks.rst
                   clean make signoff of
                   b9fc9b4, databases
                   equal to run 14's, PASS
                   at 1.0 GHz; grade 1024
                   bench, power and drop
                   measured, its release
                   runs on the same build
19    bbc_channel  clean make signoff of    +28.9       0      +11.1                0    4,329         19_release_1_2.rst
                   e3ab29d (release 1.2),
                   rebuilt byte for byte,
                   PASS at 1.0 GHz
19    bbc_channel  the same layout at       +5.5        0      +11.1                0    4,329         19_release_1_2.rst
                   grade 1024, whole and
                   release run, PASS
19    bbc_top      clean make signoff of    +35.4       0      +10.6                0    4,313         19_release_1_2.rst
                   e3ab29d, release 1.0's
                   top rebuilt, PASS
19    bbc_top      ECO 1 (release 1.1)      +35.5       0      +10.0                0    4,357         19_release_1_2.rst
                   rebuilt, PASS
19    bbc_top      ECO 1's layout at grade  +12.1       0      +10.0                0    4,357         19_release_1_2.rst
                   1024, release run, PASS
20    bbc_top      ECO 2 (release 1.3),     +35.7       0      +6.5                 0    4,358         20_eco2.rst
                   whole runs: PASS at
                   grade 1024; at 1.0 GHz
                   FAIL on the ECO's goal
                   cells_moved alone
                   (hold: worst of both
                   modes)
21    both         clean make signoff of                                                               21_clean_1_3.rst
                   31507a8, stopped in ECO
                   2's round; databases
                   equal to run 14's; CI
                   trial 16 of 16
22    both         ECO 2's sign-off inputs                                                             22_clean_eco2_sources.rst
                   from a clean clone
                   (lock, design, bench,
                   coverage, size pass);
                   clean make signoff of
                   81b12ce, stopped in ECO
                   2's rounds; databases
                   equal to run 14's; CI
                   trial 16 of 16
23    bbc_top      run 22's make signoff    +35.7       0      +10.0                0    4,358         23_release_1_3.rst
                   to its end: ECO 2
                   (release 1.3) PASS at
                   1.0 GHz (whole run) and
                   at grade 1024 (release
                   run), databases equal
                   to run 20's
====  ===========  =======================  ==========  =====  =========  ========  ===  ============  =============================
