Disturbance goals of the B-stepping over the release 1.2 bases
==============================================================

The disturbance goal of each released B-stepping configuration divides the cells that the
frozen check reports as added, resized and moved by the cells of the level's base routed
database (Specification, section Disturbance count). The two configurations divided by
release 1.1's bases (27,136 partition cells and 22,759 top cells), while the B-stepping
rounds stand on release 1.2's bases, which hold 26,624 and 20,077 (run record "Clean
sign-off run of release 1.2"). The goals now divide by 26,624 and 20,077. Nothing else in
the configurations, limits, scripts or layouts changed.

Build
-----

The machine held no build. ``make eco-partition eco-top views-b NUM_CORES=8`` was run in
the project at commit ae8abe5 with ``build/`` linked to an empty folder, from 17:34 to
17:46, and rebuilt both levels' base and B-stepping databases from the committed files. No
file of an earlier build was at hand to compare with. Every figure that ``record`` compares
came out equal to ``runs/signoff.csv`` to the digits recorded there, and the frozen check
counted the same cells as in release 1.2 and 1.3 (197 and 3), so no layout figure moved.

Runs
----

1. ``signoff run ... --only frozen,goals,record --record`` on ``polar_list_decoder_b`` and
   ``pdcch_blind_decoder_b`` (four threads each, own ``--out``): frozen passed, the
   disturbance goal passed, and ``record`` wrote its figure to ``runs/signoff.csv``. The
   other goals had no figure in such a run (period, die area and bench cycles come from
   checks that it left out), so both verdicts were SIGNOFF FAIL; the run served to record
   the new figure alone.
2. ``signoff run ... --release`` on both (eight threads each, side by side), without
   ``--record``, so ``record`` compared every figure with the file just written. From 18:16;
   the partition ended at 18:25 and the top at 18:49.

.. code-block:: text

   SIGNOFF PASS polar_list_decoder_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pdcch_blind_decoder_b: 31 passed; not applicable: antenna, rebuilt, faults

``lock`` passed on both. The goals passed, 5 of 5 and 6 of 6, and ``record`` passed, 16 of
16 and 17 of 17. The mutant draws are those of release 1.3: 28 of 30 and 18 of 20 caught in
the partition, 27 of 30 and 18 of 20 at the top, and the survivors are the nine of the run
record "Mutant checks of both levels".

.. list-table:: disturbance of the B-stepping against the release 1.2 bases
   :header-rows: 1

   * - level
     - base cells
     - sign-off goal (added + resized + moved)
     - ``make eco-disturbance`` (each cell once)
   * - partition
     - 26,624
     - 197, 0.740% (was 0.726% over 27,136)
     - 196, 0.74%: 10 resized and 186 Vt-swapped, one of these also moved
   * - top
     - 20,077
     - 3, 0.0149% (was 0.0132% over 22,759)
     - 3, 0.01%: 3 Vt-swapped

The goal's limit of 6% now stands at 1,597 partition cells and 1,204 top cells. The count by
class is in ``runs/excerpts/eco_disturbance.txt``, taken from this build.

The derivative's tool rows
--------------------------

The two ``tool:`` rows of the derivative's B-stepping top were tried again with sign-off
1.6d, the version installed. The derivative was rebuilt in a second checkout of ae8abe5
(``make l8/final l8/views l8/top-final`` and ``make eco-l8``, eight threads, 17:34 to 18:01);
its B-stepping top DEF is again identical byte for byte to its base. ``signoff run
signoff/pdcch_blind_decoder_l8_b.toml --only frozen,goals`` gave ``frozen.start is the final
layout itself`` and no figure for the disturbance goal, as before, so both rows stay in
``signoff/pending``.
