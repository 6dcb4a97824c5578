Released block rebuilt at the current scripts
=============================================

The flow scripts that both products share changed after release 1.2: names taken from
variables (the top's configuration, grid, clock hook and stages, the views and the scan
stitch), the macro script's channel-buffer step, and a report of the survivor loop. The
released partition's layout had not been built with them. ``make signoff NUM_CORES=8`` was
run on a fresh clone of commit 8fb43ee with ``build/`` linked to an empty folder, from 20:56
to 22:33 (1 h 37 min, as for release 1.2), without ``--record``, so the sign-off command's
``record`` check compared every recorded figure with ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS polar_list_decoder: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   SIGNOFF PASS pdcch_blind_decoder: 30 passed; not applicable: lock, frozen, antenna, rebuilt
   SIGNOFF PASS polar_list_decoder_b: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS pdcch_blind_decoder_b: 30 passed; not applicable: lock, antenna, rebuilt, faults

``record`` passed on all four, and the project's own checks passed on both revisions:
four-state (601 and 906 cycles), scan shift through every chain, flat timing and the clock
report at SS and FF, the SLVT shares (0.4% and 0.9% base, 0.6% and 0.9% B-stepping), the
routed targets, hold causes, the arc check, the equivalence of the rounds and the
disturbance count (196 and 3 cells). The hand-off views of both revisions were written.

The build of release 1.2's clean run (commit 118455c) was at hand and was compared file by
file. The routed DEFs and final netlists of all four configurations are identical byte for
byte. The GDS files differ only in the dates of their library and structure records: with
those dates set to zero, all four are identical. The channel-buffer step computes no step
for the released outline, and the name changes give the same values, so no figure moved and
the released databases are those of release 1.2. No lock check ran, because the clone
stood outside the folder that holds the locked files. The release bars were not run again.
