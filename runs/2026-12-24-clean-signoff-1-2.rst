Clean sign-off run of release 1.2
=================================

``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8`` was run on a fresh clone of commit
118455c with ``build/`` linked to an empty folder. It built both levels of the base with the
hold repaired once on the extracted routes and the top's clock tree balanced on its extracted
trial (run record "Clock and hold repair of release 1.2"), ran the B-stepping rounds on the
routed bases, ran the sign-off command on all four configurations and the project's own
checks on both revisions, and wrote the hand-off views. It took 1 h 37 min of wall time
(05:47 to 07:25). The clone stood outside the folder that holds the locked files, so
``lock`` is not applicable in its verdicts. The release bars were run in the project itself
on the clean run's build, where ``lock`` is checked, each into a folder of its own.

An earlier clean run of commit 8f14661 was stopped after its top failed sign-off's
gate-level simulation, which led to commit 118455c.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS polar_list_decoder: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS pdcch_blind_decoder: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record
   SIGNOFF PASS polar_list_decoder_b: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pdcch_blind_decoder_b: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

``record`` is not applicable in a run that writes ``runs/signoff.csv``, which this run did for
all four configurations. The B-stepping top's round changed three cells (run record
"B-stepping of release 1.2, top round 1"), so ``frozen`` compares its layout with the base's
and passes, and the disturbance goal has its figure. The sign-off command noted that nothing
failed under the two ``tool:`` rows of the pending list, which are taken out.

Release bars
------------

.. code-block:: text

   SIGNOFF PASS polar_list_decoder: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS pdcch_blind_decoder: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS polar_list_decoder_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pdcch_blind_decoder_b: 31 passed; not applicable: antenna, rebuilt, faults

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
     - setup +43.7 ps, hold +3.6 ps; inside the copies hold +3.8 ps
     - setup +32.2 ps, hold +3.6 ps; inside the copies hold +3.8 ps
   * - clock report
     - passes: top registers 26.7 ps (SS), 21.2 ps (FF); copies -11.8 to +16.4 ps; crossings
       19.6 ps at most
     - passes the same way
   * - SLVT share
     - 0.4% and 0.9% (limit 25%)
     - 0.6% and 0.9% (limit 35%)
   * - targets check of the routed databases, utilization included
     - passes, 51.63% and 51.88% over the L
     - passes, 51.63% and 51.88% over the L
   * - hold buffers by cause
     - 396 and 1,095 (34.6 and 92.0 um2)
     - reported
   * - fast-corner hold as the flow and as sign-off read it
     - passes: no end that meets in the flow's reading misses in sign-off's
     - passes
   * - equivalence of each round to the base
     -
     - proved at both levels
   * - cells touched by the rounds
     -
     - 196 of 26,624 (0.74%) and 3 of 20,077 (0.01%)

The arc check found the flow's two-corner reading better than sign-off's at 134 partition ends
by up to 7.5 ps, the worst of them at +3.4 ps in sign-off's reading, and at 90 top ends by up
to 6.3 ps. The hold repair reads the fast corner alone, so none of them is left under its
margin by that difference.

Figures
-------

.. list-table:: sign-off figures of the four configurations
   :header-rows: 1

   * - figure
     - partition
     - top
     - B partition
     - B top
   * - setup at SS
     - +52.9 ps
     - +67.3 ps
     - +37.1 ps
     - +38.1 ps
   * - hold at FF
     - +3.8 ps
     - +3.6 ps
     - +3.8 ps
     - +3.6 ps
   * - cells
     - 26,624
     - 20,077
     - 26,624
     - 20,077
   * - power at the workload
     - 32.9 mW
     - 168.8 mW
     - 34.0 mW
     - 174.1 mW
   * - standard cells of it
     - 3.35 mW
     - 3.56 mW
     - 3.49 mW
     - 3.70 mW
   * - static IR drop, worst rail
     - 1.02%
     - 1.17%
     - 1.05%
     - 1.21%

The power by class of all four configurations is kept as ``runs/excerpts/power_classes_1_2.txt``
(``make power-classes``), and the flow's final summaries as
``runs/excerpts/*_final_summary.txt``. The hand-off views were written for both revisions.

``make own-check-faults`` was run on the clean run's databases: each of the 16 damaged
inputs, the three new ones for the hold-cause report, the arc check and the power classes
included, fails with its own message.

Not checked
-----------

The first release run of the B-stepping top stopped when the disk filled up (``OSError:
[Errno 28] No space left``) and was run again from the start; the verdict above is that of
the second run. The hand-off views were written but not compared with those of release 1.1.
