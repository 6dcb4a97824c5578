Clean sign-off run of release 2.1
=================================

``make signoff-l8 SIGNOFF_FLAGS=--record NUM_CORES=8`` was run on a fresh clone of commit
1e85d3d with ``build/`` linked to an empty folder, from 22:39 to 01:31 (2 h 52 min). It
built both levels of the derivative to GDS at eight threads, ran the B-stepping rounds of
both levels on them at four threads, ran the sign-off command on the four derivative
configurations, ran the project's own checks on both revisions and wrote the hand-off views
of both. It shared the machine with the last part of the released block's rebuild (run
record "Released block rebuilt at the current scripts") and with the release bars. The clone
stood outside the folder that holds the locked files, so ``lock`` is not applicable in its
verdicts. CI (``.ci/run`` on a fresh clone of 1e85d3d with an empty ``HOME``) passed its 17
steps in 14 minutes.

The base layouts of both levels are identical byte for byte (DEF and netlist) to those of
release 2.0, and the B-stepping layouts to those of the rounds' working runs (run records
"B-stepping of the list-8 derivative, partition round 1" and "B-stepping of the
list-8 derivative, top round 1"), so the
rounds repeat at their pinned thread count.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS polar_list_decoder_l8: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS pdcch_blind_decoder_l8: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record
   SIGNOFF PASS polar_list_decoder_l8_b: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN pdcch_blind_decoder_l8_b (not signed off): 27 passed; open: frozen, goals; not applicable: lock, antenna, rebuilt, faults, record

The B-stepping top's round changed no cell, so its DEF equals the base's, and the sign-off
command's ``frozen`` check refuses to compare them ("frozen.start is the final layout
itself"). The disturbance goal is made of that check's figures and has none. Both stand in
``signoff/pending`` as ``tool:`` rows, so the verdict is OPEN rather than FAIL, and the
B-stepping top is not signed off by the command. ``make eco-disturbance`` (no cell touched of
20,758) and the equivalence of the round's database to the base's (``make l8/equiv-b``) stand
in for them.

Release bars
------------

The release bars were run in the project itself on the clean run's build, where ``lock`` is
checked, each into a folder of its own:

.. code-block:: text

   SIGNOFF PASS polar_list_decoder_l8: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS pdcch_blind_decoder_l8: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS polar_list_decoder_l8_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

The bars of the B-stepping top cannot pass while ``frozen`` and its goal are open. Their run
(at three threads beside the others) was stopped after 76 minutes, at the end of the working
session: 25 checks had passed, ``frozen`` had failed with the same refusal as in the clean
run, and ``drc``, ``mutants``, ``goals`` and ``record`` had not finished.

They were then run to the end once, on the same build with the same command version (1.6d),
at six threads in 69 minutes (excerpt ``runs/excerpts/release_bars_l8_b_top.txt``). 29 checks
passed, among them ``drc`` (3 of 3), ``mutants`` (2 of 2), ``lvs``, ``slack`` (36 of 36),
``ir``, ``levels`` and ``record`` (16 of 16). ``antenna``, ``rebuilt`` and ``faults`` had
nothing to judge. Two failed, as the two ``tool:`` rows of ``signoff/pending`` expect:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 41 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   ERROR goals        5 of 6 items passed, 0 s
           error eco_disturbance_pct: this run measured no figure cells_added; ...
   SIGNOFF FAIL pdcch_blind_decoder_l8_b (not signed off): 29 passed; failed: frozen, goals; not applicable: antenna, rebuilt, faults

The release bars allow no open item, so both rows fail there. The command still refuses an
unchanged layout, so the rows stay.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - base
     - B-stepping
   * - four-state after reset
     - passes on the RTL (601 and 906 cycles)
     - the same RTL
   * - scan shift, routed netlists
     - 4 of 4 and 20 of 20 chains
     - 4 of 4 and 20 of 20 chains
   * - flat timing, SS and FF, both modes
     - setup +50.6 ps (SS), hold +1.0 ps (FF)
     - setup +35.2 ps (SS), hold +1.0 ps (FF), both inside the copies
   * - clock report
     - passes, top registers 24.8 ps (SS)
     - passes, top registers 24.8 ps (SS), copies 29.5 ps
   * - SLVT share (limit 35%)
     - 2.0% and 1.3%
     - 2.1% and 1.3%
   * - targets check of the routed databases
     - partition 52.16%, top 52.04% over the L
     - partition 52.16% (6,949.2 um2 of cells and taps), top 52.04%
   * - hold buffers by cause
     - 441 and 1,118
     - 441 and 1,118
   * - fast-corner hold as the flow and as sign-off read it
     - passes
     - passes
   * - equivalence of the rounds to the base, disturbance count
     - 
     - proved at both levels; 140 of 45,798 (0.31%) and 0 of 20,758
   * - placed targets, slot index checker, power by class
     - pass (the checker runs in all 17 testbench runs)
     - power by class written for all four configurations

The hand-off views (GDS, LEF, Liberty at three corners, netlist, SPEF at three corners, SDC
for both modes) are written for both revisions of both levels.

Figures
-------

.. list-table:: sign-off figures of the derivative's B-stepping at 1.250 ns
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup WNS at SS
     - +35.8 ps
     - +57.4 ps
   * - hold WNS at FF
     - +1.0 ps
     - +3.8 ps
   * - power at the workload (estimate)
     - 51.2 mW
     - 242.9 mW, each copy at 51.2 mW
   * - static IR drop (estimate)
     - 1.07%
     - 1.35%
   * - clock skew at the registers
     - 29.5 ps
     - 24.8 ps
   * - mutants caught (all, control)
     - 28 of 30, 17 of 20
     - 27 of 30, 18 of 20
   * - decode cycles, cycles per candidate
     - 2,008 to 2,015
     - 456

The base top's mutants are 27 of 30 and 18 of 20 as well, with the reseeded list-8 vectors
(26 and 17 in release 2.0); its other figures are those of release 2.0.

Not checked
-----------

The four-state check is an RTL check and was not run on the B-stepping netlists as a standing
check (one trial is described in the reference manual's chapter Releases and status,
section Checks of the B-stepping). No standing check holds the B-stepping's macros, copies
and supply nets to the base's; they were compared once. The
macros' views are typical-only, so timing through them, power and IR drop are estimates.
