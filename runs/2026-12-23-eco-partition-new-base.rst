B-stepping on the new base, partition round 1
=============================================

The partition's ECO round was made again on the base routed at the new outline (run record
"Routed utilization at both levels"), with the same script (``make eco-partition``,
``eco/polar_list_decoder/round1.tcl``, eight threads), the same 35 ps aim and the hold margin
just under zero. The figures below are those of the clean run of release 1.1, whose round
gave the same DEF as the working build.

Start
-----

The base now misses 1.250 ns. Timed on sign-off's parasitics of the base layout with the
B-stepping constraints, setup is -4.0 ps at SS (161 ends under the 35 ps aim, all in the
survivor crossbar) and hold +12.2 ps at FF:

.. code-block:: text

   u_survivor.stage2[95]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1412.3 1416.3   -4.0 (VIOLATED)
   u_survivor.stage1[53]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1415.3 1416.8   -1.5 (VIOLATED)
   u_survivor.stage2[26]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1410.7 1412.1   -1.4 (VIOLATED)
   u_survivor.stage1[54]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1403.4 1403.9   -0.4 (VIOLATED)

The base of release 1.0 met 1.250 ns by 22.2 ps. The rebuilt base reads +44.7 ps at 1.299 ns
against +61.2 ps. The outline, the scan order and the hold margin changed together, and the
loss was not traced to one of them.

Round
-----

The setup repair swapped 214 cells to a faster threshold voltage and sized 2 up, reaching its
35 ps aim on its own estimate, and its hold pass found nothing to do. The round routed 651
nets again, of which sign-off's ``frozen`` check counts 588 as changed, and the detailed route
left no violation.

.. code-block:: text

   [INFO RSZ-0051] Resized 216 instances: 2 up, 0 up match, 0 down, 214 VT
   [INFO RSZ-0033] No hold violations found.
   eco: 216 cells added or changed, 651 nets routed again

.. list-table:: partition at 1.250 ns, sign-off figures
   :header-rows: 1

   * - figure
     - base layout
     - round 1
   * - setup WNS at SS
     - -4.0 ps (round's own timing)
     - +35.8 ps
   * - hold WNS at FF
     - +12.2 ps
     - +10.1 ps
   * - cells resized or Vt-swapped
     -
     - 216 of 27,136 (0.80%)
   * - cells added, removed or moved
     -
     - 0
   * - static IR drop, worst rail
     - 1.02% (at 1.299 ns)
     - 1.05%
   * - power in the workload
     - 32.9 mW (at 1.299 ns)
     - 34.1 mW
   * - sign-off verdict
     - SIGNOFF PASS (base configuration)
     - SIGNOFF PASS, 28 checks, ``frozen`` included

Nothing of the floorplan, pins, macros or grid changed, which the sign-off ``frozen`` check
confirms against the base DEF. The round's netlist is proved equal to the frozen netlist by
``make equiv-b``.
