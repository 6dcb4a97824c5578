B-stepping on the new base, top round 1
=======================================

The top's ECO round was made again on the base top routed at the 378 um outline, with the
B-stepping partition's views (``make eco-top``, ``eco/pdcch_blind_decoder/round1.tcl``, the
same 30 ps aim and hold margin just under zero). The figures are those of the clean run of
release 1.1.

Timed on sign-off's parasitics of the base layout with the B-stepping constraints (1.250 ns
for ``clk``, 2.500 ns for ``axi_clk``), the top meets setup by 58.5 ps at SS and hold by
10.9 ps at FF, so no end lies under the round's aim:

.. code-block:: text

   setup WNS, slow       58.5 ps
   hold WNS, fast        10.9 ps
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0033] No hold violations found.
   eco: 0 cells added or changed, 0 nets routed again

.. list-table:: top at 1.250 ns, sign-off figures
   :header-rows: 1

   * - figure
     - round 1
   * - setup WNS at SS
     - +58.8 ps
   * - hold WNS at FF
     - +11.2 ps
   * - cells touched
     - 0 of 22,759 (``make eco-disturbance``)
   * - static IR drop, worst rail (partitions at their B-stepping power)
     - 1.21%
   * - power in the workload
     - 174.3 mW
   * - flat timing at 1.250 ns, both modes
     - setup +32.3 ps (SS), hold +10.1 ps (FF)
   * - sign-off verdict
     - SIGNOFF OPEN, 27 passed; open: frozen, goals

The round's DEF equals the base's, and the sign-off ``frozen`` check again refuses it:

.. code-block:: text

   OPEN  frozen       0 of 1 items passed, 25 s
           error run: frozen.start is the final layout itself

The disturbance goal is made of that check's figures and has none. Both stay as ``tool:``
rows in the pending list. The round's netlist is proved equal to the base's by ``make
equiv-b``, and the flat timing above covers the four B-stepping partitions in the top.
