Clean sign-off run of the list-8 derivative
===========================================

``make signoff-l8 SIGNOFF_FLAGS=--record NUM_CORES=8`` was run on a fresh clone of commit
349a7c4 with ``build/`` linked to an empty folder. It built both levels of the derivative to
GDS, ran the sign-off command on ``polar_list_decoder_l8`` and ``pdcch_blind_decoder_l8``, ran
the project's own checks on the derivative's layouts and wrote its hand-off views. It took
1 h 8 min of wall time (18:09 to 19:18), of which the flow of both levels took 5 minutes,
the partition's sign-off run 16, the top's 48, and the own checks and views the last 4. The
clone stood outside the folder that holds the locked files, so ``lock`` is not applicable in
its verdicts. The release bars were run in the project itself on the clean run's build,
where ``lock`` is checked, each into a folder of its own. CI (``.ci/run`` on a fresh clone
of b5515cc with an empty ``HOME``) passed its 16 steps in 14 min 21 s.

A first clean run of commit ef662c3 (17:03 to 18:13) also passed on both levels and every
own check. It was not recorded, because the top's mutant run then still left two faults of
one decoder path undetected, and the vectors at list 8 were extended for them (see Mutants
below). Both runs built bit-identical layouts (DEF and netlist of both levels), which are
also those of the derivative's first layouts (run record "List-8 derivative: trial placement,
outlines and first layouts").

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS polar_list_decoder_l8: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS pdcch_blind_decoder_l8: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record

``record`` is not applicable in a run that writes ``runs/signoff.csv``, which this run did for
both configurations. ``faults`` passes on both: the partition's four-state, SLVT share, path
memory orientation and width checks and the top's floorplan check each fail on their
planted fault.

Release bars
------------

.. code-block:: text

   SIGNOFF PASS polar_list_decoder_l8: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS pdcch_blind_decoder_l8: 31 passed; not applicable: frozen, antenna, rebuilt

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state after reset (RTL, both levels)
     - passes (601 and 906 cycles)
   * - scan shift, routed netlists
     - 4 of 4 and 20 of 20 chains
   * - flat timing, SS and FF, both modes
     - setup +50.6 ps (SS), hold +1.0 ps (FF); hold inside the partition copies +1.0 ps
   * - clock report
     - passes: top registers 24.8 ps (SS); copies 29.3 ps each, -26.8 to -2.9 ps against the
       top's registers; crossings 16.0 ps (``clk`` to ``axi_clk``) and 28.5 ps
       (``axi_clk`` to ``clk``) at most
   * - SLVT share
     - 2.0% and 1.3% (limit 35%)
   * - targets check of the placed and routed databases
     - passes: partition 52.16%, 104.76 um wide against 110.97 um; top 52.04% over the L
   * - hold buffers by cause
     - 441 in the partition (35.4 um2), 1,118 at the top (93.5 um2)
   * - fast-corner hold as the flow and as sign-off read it
     - passes: no end that meets in the flow's reading misses in sign-off's
   * - slot index checker in every testbench run
     - 17 of 17 runs pass (it cannot fire at list 8, see below)
   * - power by class
     - written, see the specification's chapter List-8 derivative

The flat timing's hold figure is the partition's own +0.9 ps at FF seen inside the copies;
the top's sign-off run, with the partition as its view, reads +3.8 ps. The arc check found the flow's two-corner reading better than
sign-off's at 204 partition ends by up to 9.08 ps, and at 187 top ends by up to 5.06 ps; the
hold repair reads the fast corner alone, so it is not misled by that difference.

Figures
-------

.. list-table:: sign-off figures of the derivative
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup at SS
     - +53.3 ps
     - +86.9 ps
   * - hold at FF
     - +0.9 ps
     - +3.8 ps
   * - cells, placed and routed
     - 45,798
     - 20,758
   * - cells after synthesis, all levels
     - 41,529
     - 181,975
   * - die
     - 104.76 x 172.26 um (18,046 um2)
     - 459 x 459 um less the notch (210,681 um2)
   * - clock skew at the registers
     - 29.3 ps
     - 24.8 ps
   * - power at the workload (estimate)
     - 49.5 mW
     - 235.4 mW
   * - static IR drop (estimate)
     - 1.03%
     - 1.30%
   * - decode cycles, cycles per candidate
     - 2,008 to 2,015
     - 456
   * - mutants caught (all, control)
     - 28 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - line and branch coverage
     - 99.7%, 98.5%
     - 99.1%, 98.0%

Mutants
-------

The partition's survivors at list 8 are the four changes that survive at list 5 (run record
"Mutant checks of both levels") and mutant 99, which takes a path's stage pointer from its
parent's in a cycle without a selection. Applied by hand to each of its 48 copies (8 paths
by 6 stages), the 40 copies of stages 1 to 5 fail the decode or lists test, and the 8 of
stage 0 pass every test. A stage-0 copy changes the pointer that finds partial-sum register
3 only on a chain write without a selection, and only a later read at stage 5 or above sees
it. On the testbench's vectors the value read differed in none of 5,699 such reads, and in
43 of 15,993 on other noisy candidates, all in paths that neither won nor changed the list
order. A model of the mutant over 10,000 noisy candidates for each slot and a search of
20,000 candidates found no input that shows it at the ports. It is listed as a survivor,
not proved equivalent.

The first clean run's top mutant run left mutants 5 (bit 5 of the parent parity of path 3's
CRC checker in ``u_decoder3``) and 96 (one group of the stage-6 partial sums of one path in
``u_decoder3``). Both can be seen at the ports: the winning path must have passed through
the affected slot of the fourth decoder. The dispatcher hands decodes to the decoders in
turn, so the vectors at list 8 gained 14 DCIs in the knee cases, in CCEs that the cases
leave free and with payload seeds of their own, chosen by a search with a model of each
fault. Applied by hand to every copy that each mutant could be, the parity-bit fault now
passes every test in 3 of 8 copies (6 before) and the partial-sum fault in 6 of 64 (23 known
before). The released vectors regenerate byte for byte, and the top bench at list 8
simulates 3.3% more cycles. In this run's draw both still survive, because the copies
that the draw hits are among those that no added DCI shows, so the top's mutants stay at 26
of 30 and 17 of 20, exactly the limit for all mutants. The top's other survivors are the
changes that survive at list 5.

Not checked
-----------

The macros' views are typical-only, so timing through them, power and IR drop are
estimates. The slot index checker cannot fire at list 8, because every 3-bit index names one
of the 8 slots. The top's four-state check does not see the partition's ungated result reset,
which the partition's own four-state check catches. The derivative's partition is analysed
for IR drop with its M6 supply stripes as ideal sources.
