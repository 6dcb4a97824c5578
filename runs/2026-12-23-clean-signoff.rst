Clean sign-off run of both revisions
====================================

``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8`` was run on a fresh clone of commit
f67539d with ``build/`` linked to an empty folder. It built both levels of the base from
the RTL, ran the B-stepping rounds on the routed bases, ran the sign-off command on all four
configurations and the project's own checks on both revisions, and wrote the hand-off views.
It took 1 h 55 min of wall time (14:54 to 16:49). The release bars were then run on three
configurations beside it, each into a folder of its own.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS polar_list_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS pdcch_blind_decoder: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS polar_list_decoder_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL pdcch_blind_decoder_b (not signed off): 28 passed; failed: frozen, goals; not applicable: antenna, rebuilt, faults, record

``record`` is not applicable in a run that writes ``runs/signoff.csv``, which this run did
for all four configurations. The B-stepping top fails ``frozen`` with "frozen.start is the
final layout itself": its round changed no cell (record "B-stepping, top round 1"), so its
DEF equals the base's, and the disturbance goal then has no figure. Both items now stand in
the pending list as ``tool:`` rows. A whole run of the B-stepping top on the same build, with
those rows in the pending list, gave:

.. code-block:: text

   SIGNOFF OPEN pdcch_blind_decoder_b (not signed off): 29 passed; open: frozen, goals; not applicable: antenna, rebuilt, faults

Release bars (``signoff run --release``, four threads each):

.. code-block:: text

   SIGNOFF PASS polar_list_decoder: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS polar_list_decoder_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

   SIGNOFF PASS pdcch_blind_decoder: 31 passed; not applicable: frozen, antenna, rebuilt

The base top's release run took 1 h 15 min at four threads beside the other runs.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - base
     - B-stepping
   * - four-state after reset (RTL, both levels)
     - passes (601 and 906 cycles)
     - the same RTL
   * - scan shift, routed netlists
     - 4 of 4 and 20 of 20 chains
     - 4 of 4 and 20 of 20 chains
   * - flat timing, SS and FF, both modes
     - setup +70.5 ps, hold +10.7 ps
     - setup +36.6 ps, hold +10.7 ps
   * - clock report
     - passes at both corners
     - passes at both corners
   * - SLVT share
     - 2.9% and 4.7% (limit 25%)
     - 2.9% and 4.7% (limit 35%)
   * - equivalence of each round to the base
     -
     - proved at both levels
   * - disturbance count
     -
     - 15 of 27,817 and 0 of 30,313
   * - targets check of the routed databases
     - fails on utilization only (53.5%, 53.35%)
     - fails on utilization only (53.5%, 53.35%)
   * - faults planted in own checks (sign-off ``faults``)
     - 3 of 3 and 1 of 1
     -

The targets check is the listed miss of the routed utilization, which the outlines frozen at
52% placement cannot meet once the trees and hold repair are in.

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - base before this session
     - base, clean run
     - B-stepping, clean run
   * - partition setup / hold
     - +61.2 / +11.4 ps
     - +61.2 / +11.4 ps
     - +39.2 / +11.4 ps at 1.250 ns
   * - top setup / hold
     - +118.0 / +9.9 ps
     - +99.7 / +10.7 ps
     - +50.7 / +10.7 ps at 1.250 ns
   * - partition insertion against the top registers, SS
     - +39.6 to +47.4 ps
     - -13.1 to +3.6 ps
     - -13.1 to +3.6 ps
   * - top cells
     - 29,738
     - 30,313
     - 30,313
   * - static IR drop, partition / top
     - 1.10% / 1.13%
     - 1.10% / 1.13%
     - 1.14% / 1.17%
   * - power, partition / top
     - 32.9 / 168.8 mW
     - 32.9 / 169.1 mW
     - 34.0 / 174.3 mW

The top moved because its partition views now carry the partition's wires and its clock
script taps the partition clocks on the extracted tree (record "Clock at the partition
boundary"). The partition's layout is the same, cell for cell, as before.

Not run
-------

The release run of the B-stepping top failed ``frozen`` 30 s in (the release bars admit no
open item) and was stopped unfinished after an hour, so its other checks were not judged in
that run. The four-state simulation runs on the RTL, which both revisions share, not on the
routed netlists. The CI run of the same commit passed separately (12 steps, 15 min).
