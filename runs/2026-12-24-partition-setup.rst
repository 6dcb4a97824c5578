Partition setup from release 1.0 to 1.1
=======================================

Sign-off setup of the partition at 1.299 ns (SS) was +61.2 ps in release 1.0 and +44.7 ps in
release 1.1. Four changes reached the partition between them: the router's crosstalk cures
turned off, scan chains ordered by clock leaf after the tree, the hold margin lowered from 15
to 5 ps, and the outline widened from 1,567 to 1,600 sites. Runs 1.0 to 3 are those of the
record "Routed utilization at both levels". Runs 4 and 5 are whole partition runs made for
this record at 4 threads, each followed by sign-off's slack check. Run 4 repeated run 1, made
at 8 threads, in every stage report, so the thread count does not change these results.

.. list-table:: setup at SS (ps), flow reports with the scan enable at 0
   :header-rows: 1

   * - run
     - scan order
     - crosstalk cures
     - hold margin
     - outline (sites)
     - after the tree
     - global routing
     - final
     - sign-off
     - SLVT cells
   * - 1.0
     - location
     - on
     - 15
     - 1,567
     - 45.1
     - 29.8
     - 58.2
     - +61.2
     - 798
   * - 1
     - clock leaf
     - off
     - 15
     - 1,567
     - 41.9
     - 18.4
     - 26.5
     - +38.4
     - 238
   * - 2
     - clock leaf
     - off
     - 5
     - 1,567
     - 41.9
     - 18.1
     - 28.5
     - not run
     - 386
   * - 3 (release 1.1)
     - clock leaf
     - off
     - 5
     - 1,600
     - 37.5
     - 22.3
     - 33.0
     - +44.7
     - 107
   * - 4
     - clock leaf
     - on
     - 15
     - 1,567
     - 41.9
     - 18.4
     - 26.5
     - +38.4
     - 238
   * - 5
     - location
     - off
     - 5
     - 1,600
     - 35.9
     - 19.9
     - 31.6
     - +49.8
     - 62

The global-routing column covers all modes, since that is what the repair there reads.

Cause
-----

No single change accounts for the loss. Run 4 is the 1.0 flow with the scan order alone and
gives run 1's figures exactly, so the crosstalk cures do nothing in the partition. In 1.0 the
repair at global routing added no buffer. On the 1.0 outline and margin the scan order costs
22.8 ps. It adds about 11,000 um of routed wire, nearly all on flop outputs that now also feed
the next scan input (44,629 um against 56,302 um on the QN nets). On
``u_sorter.operand_parent[13]`` the QN load grows from 2.60 to 3.27 fF, the flop goes from
SLVT to LVT, and its clock-to-output from 61.9 to 81.2 ps. On the 1.1 flow, taking the scan
order out (run 5) removes the same wire but gains only 5.1 ps, at a cost of 395 hold buffers
and 2.8 ps of hold at FF.

The runs part at global routing. After the tree every run leaves 36 to 45 ps. In 1.0 the
worst endpoint at global routing was the scan enable of a clock gate
(``u_survivor.u_decided_gate.u_icg/SE``), which sign-off does not time in the functional
mode, and the repair there sized cells up:

.. code-block:: text

   Resized 1618 instances: 299 up, 0 up match, 277 down, 1042 VT

In runs 1 to 5 the worst endpoint at that stage was a survivor-loop register, and the repair
reported no setup violation. It traded slack for area in runs 1 and 2, was taken back in run 3
and changed no cell in run 5. At sign-off 35 endpoints of 1.0 lie under 100 ps, against 258 to
312 in every later run. The +61.2 ps of 1.0 therefore rests on that one repair pass, which no
later combination of the changes repeated.

Worst path
----------

Sign-off's worst path is the same in both releases, from ``res_ready`` (60% of the period as
input delay) to the enable of ``u_output_gate.u_icg``, eight cells long. In 1.0 the repair at
global routing had moved three of its gates to SLVT. In 1.1 they kept the threshold that they
had after the tree.

.. list-table:: ``res_ready`` to ``u_output_gate.u_icg/ENA`` at sign-off, SS (ps)
   :header-rows: 1

   * - stage
     - 1.0
     - 1.1
   * - hold buffer
     - 41.0 (BUFx4, RVT)
     - 30.7 (BUFx2, RVT)
   * - ``_25196_`` AND3x1
     - 33.6 (SLVT)
     - 41.1 (LVT)
   * - ``_25197_`` OR3x1
     - 19.1 (SLVT)
     - 27.3 (LVT)
   * - ``_25198_`` AO21x1
     - 25.0 (SLVT)
     - 40.2 (RVT)
   * - other five cells
     - 115.4
     - 116.3
   * - port to clock-gate enable
     - 241.6
     - 260.3
   * - clock at the gate, less the port's clock
     - 117.2
     - 120.1
   * - slack
     - +61.2
     - +44.7

The survivor loop reads +71.2 ps in 1.0, +38.4 ps in run 1 (``u_sorter.operand_parent[13]`` to
``u_survivor.stage2[73]``, 26 cells), +53.0 ps in 1.1 and +49.8 ps in run 5. Setup meets with
+44.7 ps, and the scan order in location order would give back 5 ps for about 400 hold
buffers, so no change was made for it.

Not checked
-----------

Run 2 was not signed off, and its database no longer exists. The hold margin and the outline
were not tried each alone without the scan order, so their shares of the step from run 2 to
run 3 are not separated. What makes the repair at global routing size cells up in one run and
not in another was not found. The reports list output pins only, so wire delay is not split
from cell delay on the worst path (the last wire into each endpoint is 0.5 ps or less). Runs 4
and 5 were checked for hold, utilization and electrical rules only in the flow's reports (run 5
routed at 52.4% with +9.6 ps of hold in the flow and +9.4 ps at sign-off).
