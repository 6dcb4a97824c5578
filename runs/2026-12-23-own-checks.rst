Own checks on damaged inputs and on the routed databases
========================================================

The project's own checks were each run once on a damaged copy of their input
(``make own-check-faults``), and the floorplan and scan targets of both levels were run on
the routed databases as well as the placed ones (``make check-routed top-check-routed``).
The partition's databases are those of run "partition routing 2" and the top's those of run
"top routing 2". The top's placed DEF, routed database and sign-off netlist and parasitics
were copied into ``build/checks`` first, because the top was to be built again. Flat timing
and the clock report read the netlists and parasitics of the last whole sign-off run of each
level.

Targets on the routed databases
-------------------------------

The partition's check takes ``CHECK_STAGE=6_final`` and the top's takes a database in
``CHECK_DATABASE`` as well as a DEF. On a routed database both now walk every signal wire,
shape by shape, and fail on a wire above the level's top layer (M6 in the partition, M7 at
the top), on a wire in the notch, and at the top on a wire below M7 over a partition copy
(more than 0.5 um inside its edge, which the pin wires reach). Fill is left out of the
partition's utilization, as it already was at the top. The partition's scan-enable walk
now also passes through ``CKINV`` and ``HB`` cells, because the repair buffered
``scan_en`` with ``CKINVDCx20`` inverters, and the first routed run reported 96 scan flops
and clock gates as cut off from ``scan_en``.

.. list-table:: floorplan and scan targets, this run
   :header-rows: 1

   * - level and database
     - utilization
     - other targets
     - result
   * - partition, placed
     - 52.0% (4,142.6 um2 of cells and taps, 1,451.3 um2 of macros, 10,760.9 um2 of core)
     - met
     - pass
   * - partition, routed
     - 53.5% (4,305.9 um2 of cells and taps)
     - met: no wire above M6 in 28,537 nets, pins on the south edge, path memories facing
       the centre, no cell in a halo, 5,029 scan flops on ``scan_en``
     - fail
   * - top, placed DEF
     - 52.42% over the L (3,438.5 um2 of cells and taps)
     - met: channels 5.43 um, pins, arms, banks, notch, scan flops
     - pass
   * - top, routed
     - 53.28% over the L (4,327.3 um2 of cells and taps)
     - met: channels 5.43 um, no wire above M7 in 31,104 nets, none below M7 over a copy,
       none in the notch
     - fail

.. code-block:: text

   utilization 53.5% outside 40 to 52%
   Error: check_partition_targets.tcl, 207 floorplan and scan targets: 1 faults
   utilization over the L is 53.28%, not 52.0% within 1.0 points
   top floorplan: 1 faults

Both levels grow after placement by the clock trees and the hold repair, 163.3 um2 of cells
in the partition and 888.8 um2 at the top, so the routed databases miss the outline rule
that the specification sets for placement. The bounds were not changed. Whether the rule
binds the routed databases too is open, and until that is settled both routed checks fail.
Each routed check reads its database in about 2 s.

Clock report bounds
-------------------

The clock report had a bound only on the port registers (within 5% of the period or 30 ps
of the mean, whichever is wider). It now also fails when the skew of the registers of one
level, the mean insertion of a partition copy against the top's own registers, or the widest
difference between launch and capture registers of a crossing exceeds 30 ps, the bound that
the tree builder has at both levels.

.. list-table:: flat clock report, this run
   :header-rows: 1

   * - figure
     - SS
     - FF
     - bound
   * - skew of the top's ``clk`` registers
     - 29.2 ps
     - 19.6 ps
     - 30 ps
   * - skew of each copy's registers
     - 17.8 ps
     - 14.5 ps
     - 30 ps
   * - skew of the ``axi_clk`` registers
     - 12.0 ps
     - 10.0 ps
     - 30 ps
   * - insertion of ``u_decoder0`` to ``u_decoder3`` against the top
     - +39.6 to +47.4 ps
     - +27.5 to +41.1 ps
     - 30 ps
   * - crossing ``clk`` to ``axi_clk``, ``axi_clk`` to ``clk``
     - 7.2 and 15.0 ps
     - 7.3 and 9.4 ps
     - 30 ps

.. code-block:: text

   FAIL clk at slow: mean insertion of u_decoder3 is +47.4 ps from that of pdcch_blind_decoder, beyond 30.0 ps
   FAIL clk at fast: mean insertion of u_decoder3 is +41.1 ps from that of pdcch_blind_decoder, beyond 30.0 ps

The partition copies are clocked 40 to 47 ps after the top's registers at SS, as run
"top routing 2" found, so ``make clock-report`` now fails on the current layouts (six
items at SS and FF together). The partition's own database passes the same bounds (skew
18.6 ps at SS and 14.0 ps at FF).

Damaged inputs
--------------

Each check ran on a copy in ``build/faults`` that one patch or script under ``tests/faults``
had damaged, and passed only where it failed with its own message. The same check on the
undamaged input passed, apart from the flat clock report and the routed targets above.

.. list-table:: make own-check-faults, 50 s in all
   :header-rows: 1

   * - check
     - damage
     - message
   * - flat timing, SS
     - DCI output delays taken out of the top's SDC
     - ``FAIL func slow: 66 unconstrained endpoints``
   * - four-state simulation
     - the result port's clock gate kept shut in reset
     - ``unknown control output: ... res_last x``
   * - scan shift, routed partition
     - the second flop of chain 0 fed from ahead of the first
     - ``chain 0 of 1257 flops: 60 of 128 bits wrong, shifts like 1256 flops``
   * - SLVT share
     - two cells in five of the routed partition swapped to SLVT
     - ``FAIL SLVT share 41.7% is above 25%``
   * - clock report, routed partition
     - the clock buffer with most flops (56) swapped for ``HB1xp67``
     - ``skew of the registers of polar_list_decoder is 218.5 ps, above 30.0 ps``
   * - clock report, flat
     - the 12 ``axi_clk`` root buffers of the top's netlist swapped for ``HB1xp67``
     - ``clk to axi_clk at slow: launch and capture registers differ by 75.3 ps``
   * - partition targets, placed
     - one path memory mirrored
     - ``(R0) does not face the centre``
   * - partition targets, routed
     - a 10 um M7 jumper on ``res_data[0]``
     - ``net res_data[0] is routed on M7``
   * - top targets, placed DEF
     - ``u_decoder3`` placed in R0
     - ``u_decoder3 is in R0, not MX``
   * - top targets, routed
     - a 10 um M5 jumper across ``u_decoder0``
     - ``crosses u_decoder0 on M5``
   * - ECO disturbance count, added once the B-stepping existed
     - every fourteenth standard cell of the B-stepping partition moved one site (2,001 cells)
     - ``disturbed 2001 of 27817 cells, 7.19% (OVER 6%)``

A missing database also fails both targets checks (``missing .../6_final.odb``).

Not checked
-----------

Four fault entries of these (four-state, SLVT share, the placed partition's targets and the
top's orientation) were later run by the sign-off command's ``faults`` check and pass there
(run record "Clean sign-off run of both revisions"). The top's scan shift and its four-state testbench
were not run on a damaged input, and the notch check of the routed top was not seen to fail. ``make check-floorplan`` and ``make scan-test``
place the partition again before they check, so the placed database was checked with
``make check-placed`` instead, which reads it as it stands.
