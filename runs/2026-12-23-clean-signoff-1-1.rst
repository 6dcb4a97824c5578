Clean sign-off run of release 1.1
=================================

``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8`` was run on a fresh clone of commit
b1cf746 with ``build/`` linked to an empty folder. It built both levels of the base on the
outlines sized from the routed databases (run record "Routed utilization at both levels"),
ran the B-stepping rounds on the routed bases, ran the sign-off command on all four
configurations and the project's own checks on both revisions, and wrote the hand-off
views. It took 1 h 30 min of wall time (22:17 to 23:47). The clone stood outside the folder
that holds the locked files, so ``lock`` is not applicable in its verdicts; ``signoff lock``
passes in the project itself.

The flow is repeatable at a fixed thread count: the final DEFs of the base partition, the
base top and the B-stepping partition built in the project's own ``build/`` from the same
commit have the same checksums as the clean run's, and the release bars were run on those.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS polar_list_decoder: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS pdcch_blind_decoder: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record
   SIGNOFF PASS polar_list_decoder_b: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN pdcch_blind_decoder_b (not signed off): 27 passed; open: frozen, goals; not applicable: lock, antenna, rebuilt, faults, record

``record`` is not applicable in a run that writes ``runs/signoff.csv``, which this run did
for all four configurations. The B-stepping top is open only on its two ``tool:`` rows: its
round changed no cell (run record "B-stepping on the new base, top round 1"), and ``frozen``
again refuses a final layout equal to its start.

Release bars
------------

``make release`` runs ``signoff run --release`` on the four configurations one after the
other. Here each was run on its own as soon as its databases and recorded figures existed,
side by side with the others:

.. code-block:: text

   SIGNOFF PASS polar_list_decoder: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS pdcch_blind_decoder: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS polar_list_decoder_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL pdcch_blind_decoder_b (not signed off): 29 passed; failed: frozen, goals; not applicable: antenna, rebuilt, faults

The release bars admit no open item, so the B-stepping top's two ``tool:`` rows count as
failures there. Its release run was left to finish, 55 min at four threads beside the
base top's, and every other bar passed, ``record`` against this run's figures included. The
base top's release run took 39 min at six threads.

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
     - setup +45.0 ps, hold +10.9 ps; inside the copies hold +12.2 ps
     - setup +32.3 ps, hold +10.1 ps; inside the copies hold +10.1 ps
   * - clock report
     - fails: top registers 30.6 ps (SS), 30.2 ps (FF) against 30 ps
     - fails the same way
   * - SLVT share
     - 0.4% and 1.3% (limit 25%)
     - 0.7% and 1.3% (limit 35%)
   * - targets check of the routed databases, utilization included
     - passes, 52.05% and 52.10% over the L
     - passes, 52.05% and 52.10% over the L
   * - equivalence of each round to the base
     -
     - proved at both levels
   * - disturbance count
     -
     - 216 of 27,136 and 0 of 22,759
   * - damaged inputs of the own checks (``make own-check-faults``, on the same databases)
     - 13 of 13 fail with their own message, the two utilization checks included
     -

The clock report stands in the pending list with its figure and cause. Every other part of
it passes: the four copies' insertion lies within -6.0 to +8.6 ps of the top's registers at
SS, and the crossings between the clocks within 9.4 ps. The latest top registers belong to
``u_result_slice3``, on one leaf of its gated clock that spans 63 um of the strip by the
notch. Three rebuilds of the top's tree, each timed on sign-off's parasitics and with the
clock report at SS, missed the bound:

.. list-table:: top tree attempts, clock report at SS
   :header-rows: 1

   * - tree
     - top registers, mean and skew (ps)
     - widest crossing (ps)
     - sign-off setup / hold (ps)
   * - bound 30 ps (adopted)
     - 378.4, 30.6
     - 9.4
     - +107.9 / +11.2
   * - bound 25 ps
     - 460.2, 29.2
     - 75.8
     - +113.9 / +9.6
   * - bound 28 ps
     - the same tree as at 25 ps
     - 75.8
     - +113.9 / +9.6
   * - bound 30 ps, sink clusters of at most 30 um
     - 403.2, 39.2
     - 32.5
     - +52.9 / +10.7

Under 30 ps the tree builder keeps its reserve for routing inside the bound and builds a
tree with about 80 ps more insertion, which the ``axi_clk`` delay chain at the crossings, capped at
twelve buffers, can no longer follow.

.. code-block:: text

   registers of pdcch_blind_decoder          4400     370.0     378.4     400.5      30.6
   FAIL clk at slow: skew of the registers of pdcch_blind_decoder is 30.6 ps, above 30.0 ps
   FAIL clk at fast: skew of the registers of pdcch_blind_decoder is 30.2 ps, above 30.0 ps

Hand-off views of both levels and both revisions (GDS, LEF, Liberty for three corners,
netlist, SPEF for three corners, SDC for both modes) were written by ``make handoff``.
