B-stepping, top round 1
=======================

The first ECO round of the top read the signed-off base top of the clean run (30,313
cells, with the partition clock taps of the run record "Clock at the partition boundary"),
the sign-off parasitics of its layout, the constraints patched to 1.250 ns and 2.500 ns, and
the views of the B-stepping partition (``make eco-top``, script
``eco/pdcch_blind_decoder/round1.tcl``, eight threads). It ran inside the clean
``make signoff`` recorded in "Clean sign-off run of both revisions".

Start
-----

Nothing fails at 1.250 ns, and no end lies under the round's 30 ps margin. The worst ``clk``
ends are in the extractor, where the base keeps its slowest top paths:

.. code-block:: text

   u_extractor.u_information.need[8]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  1578.0 1531.7   46.3 (MET)
   u_extractor.u_walker.span_first[12]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  1546.2 1493.0   53.2 (MET)
   u_extractor.u_walker.range_last[12]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  1554.5 1487.8   66.7 (MET)

The ``axi_clk`` ends keep over 360 ps. Hold met by 10.7 ps at FF.

Round
-----

The setup repair found no end under its margin, and the hold repair no end that failed, so
the round changed no cell and routed no net again. Fill, the final report and the GDS
followed, with the B-stepping partition's GDS merged into the four copies. The round took
about a minute and a half.

Result
------

.. list-table:: top, base against round 1 at 1.250 ns
   :header-rows: 1

   * - figure
     - base layout, read at 1.250 ns
     - round 1 (sign-off)
   * - setup WNS at SS
     - +46.3 ps (flow's reading with sign-off parasitics)
     - +50.7 ps
   * - setup TNS at SS
     - 0
     - 0
   * - hold WNS at FF
     - +10.7 ps
     - +10.7 ps
   * - cells added, resized, swapped in Vt, moved
     -
     - 0, 0, 0, 0 (0 of 30,313)
   * - SLVT share
     - 4.7%
     - 4.7%
   * - static IR drop
     - 1.13% at 770 MHz
     - 1.17% at 800 MHz, each copy with the B-stepping partition's 34.0 mW
   * - power
     - 169.1 mW
     - 174.3 mW
   * - flat setup at SS, hold at FF, both modes
     - +70.5 ps, +10.7 ps at 1.299 ns
     - +36.6 ps, +10.7 ps at 1.250 ns

The setup ends of flat timing at 1.250 ns lie inside the partition copies, whose own round
moved them from +22.2 to +39.2 ps alone. The equivalence checker proved the round's database
equal to the base, scan shift passed through all 20 chains with the B-stepping partitions,
and the clock report passed at both corners. The whole sign-off run passed every check
except ``frozen`` and the disturbance goal: the check refuses to compare a final layout that
equals its start ("frozen.start is the final layout itself"), and the goal is made of its
figures. Both stand in the pending list as ``tool:`` rows.

Not run
-------

No second round was needed. The top's B-stepping database differs from the base only in
the partition views and GDS that it is built against.
