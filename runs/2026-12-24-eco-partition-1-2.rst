B-stepping of release 1.2, partition round 1
============================================

The partition's ECO round was made on the base of release 1.2 with the same script as before
(``make eco-partition``, ``eco/polar_list_decoder/round1.tcl``, eight threads), the same 35 ps
aim and the hold margin just under zero. The figures are those of the clean run of release
1.2.

Timed on sign-off's parasitics of the base layout with the B-stepping constraints, setup is
-5.3 ps at SS, with 167 ends under the 35 ps aim in the survivor crossbar, and hold +3.8 ps
at FF:

.. code-block:: text

   u_survivor.stage2[95]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1413.3 1418.5   -5.3 (VIOLATED)
   u_survivor.stage1[53]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1416.0 1419.1   -3.0 (VIOLATED)

The setup repair swapped 189 cells to a faster threshold voltage and sized 7 up, and its hold
pass found nothing to do:

.. code-block:: text

   [INFO RSZ-0051] Resized 196 instances: 7 up, 0 up match, 0 down, 189 VT
   [INFO RSZ-0033] No hold violations found.
   eco: 196 cells added or changed, 609 nets routed again

.. list-table:: partition at 1.250 ns, sign-off figures
   :header-rows: 1

   * - figure
     - round 1 of release 1.1
     - round 1 of release 1.2
   * - setup WNS at SS
     - +35.8 ps
     - +37.1 ps
   * - hold WNS at FF
     - +10.1 ps
     - +3.8 ps
   * - cells touched (``make eco-disturbance``)
     - 216 of 27,136 (0.80%)
     - 196 of 26,624 (0.74%)
   * - static IR drop, worst rail
     - 1.05%
     - 1.05%
   * - power in the workload
     - 34.1 mW
     - 34.0 mW
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, 28 passed

The round's netlist is proved equal to the base's by ``make equiv-b``. The hold margin of the
round keeps the base's hold, which is now 3.8 ps at FF rather than 10 ps, because the base
repairs hold once on its extracted routes.
