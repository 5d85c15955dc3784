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
