B-stepping of the list-8 derivative, top round 1
================================================

The derivative top's first ECO round was made on its routed database of release 2.0 against
the views of the B-stepping partition (partition round 1), with the released round script
(``make l8/eco-top``, ``eco/pdcch_blind_decoder_l8/round1.tcl``, four threads), the
released top's 30 ps aim and the hold margin just under zero.

Timed on sign-off's parasitics of the base layout at 1.250 ns and 2.500 ns, with the
B-stepping partition's views, the top meets setup at SS by 52.5 ps and hold at FF by 3.7 ps.
No end lies under the round's aim, and the worst ends of each group are far from it:

.. code-block:: text

   setup WNS, slow       52.5 ps
   setup TNS, slow        0.0 ps
   hold WNS, fast         3.7 ps
   hold TNS, fast         0.0 ps

The repair found nothing to do, and the round changed no cell:

.. code-block:: text

   [INFO RSZ-0033] No hold violations found.
   eco: 0 cells added or changed, 0 nets routed again

The round's DEF is the base's byte for byte. Its GDS differs, because the four copies
merged into it are the B-stepping partition's. At the same point the released top kept
17.6 ps and needed three Vt swaps (run record "B-stepping of release 1.2, top round 1").

.. list-table:: top at 1.250 ns, sign-off figures (top of 20,758 cells)
   :header-rows: 1

   * - figure
     - base layout
     - round 1
   * - setup WNS at SS
     - +52.5 ps (round's reading)
     - +57.4 ps
   * - setup TNS at SS
     - 0
     - 0
   * - hold WNS at FF
     - +3.8 ps
     - +3.8 ps
   * - cells added, resized, swapped in Vt, moved
     - 
     - 0, 0, 0, 0 (0.00% of 1,245 allowed)
   * - SLVT share
     - 1.3%
     - 1.3%
   * - flat timing across the hierarchy at 1.250 ns, both modes
     - 
     - setup +35.2 ps (SS), hold +1.0 ps (FF), both inside the copies
   * - equivalence to the base
     - 
     - proved (``make l8/equiv-b``; sign-off ``equiv``, ``rtl``)

Sign-off's ``frozen`` check refuses to compare a final layout that equals its start
("frozen.start is the final layout itself"), and the disturbance goal is made of that check's
figures, so both stay open as ``tool:`` rows in ``signoff/pending``, as they did for the
released top in release 1.1. The project's disturbance count, which reads both DEFs, finds no
cell touched, and the round's database is proved equal to the base's. The flat timing's
worst setup and hold ends lie inside the partition copies, so no top round is needed for
them.

The macros, partition copies, pins and special nets of both B-stepping databases were
compared once with the base's DEFs and are identical (design review case E4).
