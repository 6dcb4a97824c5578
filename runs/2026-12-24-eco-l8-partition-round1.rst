B-stepping of the list-8 derivative, partition round 1
======================================================

The derivative partition's first ECO round was made on its routed database of release 2.0
with the released round script (``make l8/eco-partition``,
``eco/polar_list_decoder_l8/round1.tcl``, four threads), the released partition's 35 ps aim
and the hold margin just under zero. The constraints are the released B-stepping's patch
applied to a copy of the shared partition constraints.

Timed on sign-off's parasitics of the base layout at 1.250 ns, the partition already meets
setup at SS, by 1.6 ps, with 73 ends under the round's aim. All of them are in the survivor
loop's second cycle, from the sorter's operand registers through the win counts and rank
selection to the survivor stages (29 cells on the worst path). Hold at FF reads +1.0 ps in
the round's session, against +0.9 ps in sign-off:

.. code-block:: text

   u_survivor.stage2[131]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)     1428.2 1426.6    1.6 (MET)
   u_survivor.leaf_magnitude[36]$_DFF_P_/D (SDFHx2_ASAP7_75t_R) 1414.0 1409.7    4.3 (MET)
   u_survivor.stage2[185]$_DFF_P_/D (SDFHx3_ASAP7_75t_R)     1426.4 1420.0    6.4 (MET)

The setup repair swapped 127 cells to a faster threshold voltage and sized 13 up, two of
which the legalizer moved, and its hold pass found nothing to do. No buffer was added:

.. code-block:: text

   [INFO RSZ-0094] Found 73 endpoints with setup violations.
   [INFO RSZ-0051] Resized 140 instances: 12 up, 0 up match, 0 down, 128 VT
   [INFO RSZ-0033] No hold violations found.
   eco: 140 cells added or changed, 536 nets routed again

The router's counts (12 up, 128 swaps) and the project's count by class (13 resized, 127
swapped) differ by one cell, which took a larger size and another threshold voltage in one
step and is counted as resized.

The worst hold ends of the partition are the write data of the path memories
(``u_survivor.write_data`` into ``g_path[1].u_memory``), which no change of the round lies on.
Sign-off reads them at +1.0 ps after the round, against +0.9 ps before.

.. list-table:: partition at 1.250 ns, sign-off figures (partition of 45,798 cells)
   :header-rows: 1

   * - figure
     - base layout
     - round 1
   * - setup WNS at SS
     - +1.6 ps (round's reading)
     - +35.8 ps
   * - setup TNS at SS
     - 0
     - 0
   * - hold WNS at FF
     - +0.9 ps
     - +1.0 ps
   * - cells added
     - 
     - 0
   * - cells resized
     - 
     - 13 (0.03%)
   * - cells swapped in Vt
     - 
     - 127 (0.28%)
   * - cells moved
     - 
     - 2 (0.004%), both also resized
   * - cells touched, of 2,747 allowed (6%)
     - 
     - 140 (0.31%)
   * - SLVT share
     - 2.0%
     - 2.1%
   * - static IR drop, worst rail
     - 1.03% at 1.299 ns
     - 1.07%
   * - power at the workload (estimate)
     - 49.5 mW at 1.299 ns
     - 51.2 mW
   * - equivalence to the base
     - 
     - proved (``make l8/equiv-b``; sign-off ``equiv``, ``rtl``, ``frozen``)

The sign-off command passed every check of ``polar_list_decoder_l8_b`` but ``record``, which
fails until the configuration has a row in ``runs/signoff.csv``; the clean run writes it.
The project's own checks on the round's database passed: scan shift through the 4 chains,
the SLVT share, the routed targets check and the disturbance count.

No second round is needed. The round's 35 ps aim leaves the copies room in flat timing
across the hierarchy, which is judged with the top.
