.. ============================================================================
.. index.rst : table of the flow runs
.. ============================================================================

=========
Run table
=========

Each run that reached a stage is listed in this table, with the record that
describes it. Setup is the func-mode WNS at SS, hold the func-mode WNS at FF,
both with ideal clocks before the clock tree. Overflow is the placer's
routing overflow; DRC counts need a routed database and are blank until then.

====  ===========  =======================  ==========  =====  =========  ========  ===  ============  =============================
run   level        stage reached            WNS (ps)    TNS    hold (ps)  overflow  DRC  area (um^2)   record
====  ===========  =======================  ==========  =====  =========  ========  ===  ============  =============================
01    bbc_channel  synthesis                                                              3,816         01_trial_synthesis.rst
01    bbc_top      synthesis                                                              3,806         01_trial_synthesis.rst
02    bbc_channel  global placement         +15.6       0      -2.3       0               4,067         02_placement.rst
02    bbc_top      global placement         +155.0      0      -14.1      0               4,061         02_placement.rst
03    both         bench, coverage,                                                                     03_function.rst
                   mutants (RTL)
====  ===========  =======================  ==========  =====  =========  ========  ===  ============  =============================
