B-stepping of release 1.2, top round 1
======================================

The top's ECO round was made on the base top of release 1.2 with the B-stepping partition's
views and the same script as before (``make eco-top``, ``eco/pdcch_blind_decoder/round1.tcl``,
the 30 ps aim and the hold margin just under zero). The figures are those of the clean run of
release 1.2.

Timed on sign-off's parasitics of the base layout with the B-stepping constraints, setup is
+17.6 ps at SS, so one end lies under the round's aim, and hold +2.0 ps at FF in the round's
own session. The base top no longer has the 58 ps of release 1.1 at 1.250 ns, because it is
no longer repaired at global routing. The setup repair swapped three cells to a faster
threshold voltage and its hold pass found nothing to do:

.. code-block:: text

   [INFO RSZ-0094] Found 1 endpoints with setup violations.
   [INFO RSZ-0051] Resized 3 instances: 0 up, 0 up match, 0 down, 3 VT
   [INFO RSZ-0033] No hold violations found.
   eco: 3 cells added or changed, 14 nets routed again

.. list-table:: top at 1.250 ns, sign-off figures
   :header-rows: 1

   * - figure
     - round 1 of release 1.1
     - round 1 of release 1.2
   * - setup WNS at SS
     - +58.8 ps
     - +38.1 ps
   * - hold WNS at FF
     - +11.2 ps
     - +3.6 ps
   * - cells touched (``make eco-disturbance``)
     - 0 of 22,759
     - 3 of 20,077 (0.01%)
   * - static IR drop, worst rail (partitions at their B-stepping power)
     - 1.21%
     - 1.21%
   * - power in the workload
     - 174.3 mW
     - 174.1 mW
   * - flat timing at 1.250 ns, both modes
     - setup +32.3 ps (SS), hold +10.1 ps (FF)
     - setup +32.2 ps (SS), hold +3.6 ps (FF)
   * - sign-off verdict
     - SIGNOFF OPEN, 27 passed; open: frozen, goals
     - SIGNOFF PASS, 29 passed

Since the round changed cells, sign-off's ``frozen`` check compares the round's layout with
the base's and passes, and the disturbance goal has its figure, so the two ``tool:`` rows
that stood in the pending list for release 1.1 are taken out. The round's netlist is proved
equal to the base's by ``make equiv-b``.
