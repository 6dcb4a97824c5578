B-stepping, partition round 1
=============================

The first ECO round of the B-stepping read the signed-off base partition
(``build/polar_list_decoder/results/asap7/polar_list_decoder/base/6_final.odb``) with the
sign-off parasitics of its layout and the constraints patched to 1.250 ns
(``make eco-partition``, script ``eco/polar_list_decoder/round1.tcl``, eight threads).

Start
-----

Nothing fails at 1.250 ns. The sign-off timing of the base layout against the B-stepping
configuration gave setup +22.2 ps at SS and hold +11.4 ps at FF. The round aims at 35 ps
because the four copies are also timed flat at the top, where partition paths read a few
ps worse than alone. Four ends lay under that margin, all in the survivor crossbar:

.. code-block:: text

   u_survivor.stage2[99]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)   1400.1 1378.6   21.5 (MET)
   u_survivor.stage2[67]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)   1410.3 1386.7   23.7 (MET)
   u_survivor.stage1[15]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)   1389.3 1364.1   25.3 (MET)
   u_survivor.stage1[39]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)   1401.6 1372.4   29.2 (MET)

Tries
-----

The first try kept the base flow's hold margin of 15 ps. The hold repair then padded 16
ends that already met hold with 440 buffers and resized 117 cells, 570 cells in all (2.0%
of the partition), for no end that failed. That database was not used. Hold meets by 11 ps
at FF, so the round now repairs hold only where a change breaks it: a margin just under
zero also stops the repair from padding ends that meet narrowly.

With that, the setup repair sized 5 cells up and swapped 9 to a faster Vt on the four
paths, and its own hold pass put one buffer on a scan input. Only the 57 nets of changed
or moved cells were routed again, and the detailed route ended with no violation. The
round took 27 s, and the views of the three corners 9 s.

Result
------

.. list-table:: partition, base against round 1 at 1.250 ns
   :header-rows: 1

   * - figure
     - base layout
     - round 1
   * - setup WNS at SS (sign-off)
     - +22.2 ps
     - +39.2 ps
   * - setup TNS at SS
     - 0
     - 0
   * - hold WNS at FF (sign-off)
     - +11.4 ps
     - +11.4 ps
   * - cells added
     -
     - 1 (0.00%)
   * - cells resized
     -
     - 6 (0.02%)
   * - cells swapped in Vt
     -
     - 8 (0.03%)
   * - cells moved
     -
     - 2 (0.01%)
   * - cells touched, of 27,817
     -
     - 15 (0.05% of the 6% allowed)
   * - SLVT share
     - 2.9%
     - 2.9%
   * - static IR drop (sign-off)
     - 1.10% at 770 MHz
     - 1.14% at 800 MHz
   * - power (sign-off)
     - 32.9 mW
     - 34.0 mW

The sign-off command's whole run on the B-stepping configuration passed every check but
``record``, which had no row for the new configuration yet: frozen (logic, ports, pins,
pin order and outline kept), equiv and rtl, slack in both modes at every corner, grid, ir,
drc, lvs, mutants and the goals (``period_ns`` 1.25, disturbance 0.06% by the frozen
check's count). The equivalence checker proved the round's database equal to the base
routed database, registers paired by name. Scan shift through the four chains of the
round's database passed, and the routed targets check failed only on utilization (53.5%),
as the base does.

Not run
-------

The run was made before the top's rounds, so flat timing of the B-stepping with this
partition is in the top's round record. The base figures above are from the base layout
read with the B-stepping's constraints, not from a separate sign-off run.
