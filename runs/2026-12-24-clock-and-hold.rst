Clock and hold repair of release 1.2
====================================

The count of release 1.1's hold buffers by cause (run record "Hold buffers of release 1.1 by
cause") showed that the top's clock tree asked for little of its padding: most of it came from
repairs that read the clock on estimated wires and kept slack in hand, from the source latency
on the AXI inputs, and from the OCV of the crossings from ``axi_clk``, whose two clocks share no
pin. The runs below act on those causes one at a time. Each is a whole top run from the clock
tree on, at 8 threads, followed by sign-off's timing checks and the project's clock report
across both levels. Runs 1 to 5 use the partition of release 1.1, runs 6 to 13 the partition
rebuilt with the same hold repair. Run 13 is the flow of release 1.2.

.. list-table:: top runs (setup and hold are sign-off's, at SS and FF; skew is the clock
   report's among the top's registers at SS)
   :header-rows: 1

   * - run
     - change
     - hold buffers
     - setup (ps)
     - hold (ps)
     - skew (ps)
   * - 1.1
     - release 1.1
     - 3,856
     - +107.9
     - +11.2
     - 30.6
   * - 1
     - the router keeps nothing in hand at ends that meet the margin
     - 2,145
     - +96.3
     - +3.4
     - not run
   * - 2
     - hold repaired after detailed routing on extracted wires, in the routing stage; the
       port limit as uncertainty on the crossings
     - 822
     - not run
     - not run
     - 24.8 on the top alone, crossings 48 ps apart
   * - 3
     - ``axi_clk``'s root buffers set on the extracted trial at SS
     - 613
     - +73.6
     - +3.6
     - 24.1 on the top alone; electrical check failed (a reset input's slew 0.340 ns)
   * - 4
     - design rules repaired after routing on extracted wires; hold in a stage of its own with
       the fast libraries alone
     - 1,173
     - +73.6
     - +3.6
     - 25.7
   * - 5
     - ``axi_clk``'s root buffers set at FF, rounded up
     - 1,018
     - not run
     - not run
     - not run
   * - 6
     - run 5 on the new partition, with the port delays read after the parasitics
     - 1,092
     - +90.7
     - +5.0
     - 36.4
   * - 7
     - a buffer in front of every leaf more than 25 ps before the latest
     - 1,236
     - not run
     - not run
     - not run
   * - 8
     - late clock gates tapped ahead of their feeding buffer, early leaves behind a buffer
     - 1,048
     - +135.1
     - +6.2
     - 37.5
   * - 9
     - late clock gates tapped ahead of their feeding buffer only
     - 1,073
     - +91.9
     - +5.7
     - 28.2
   * - 10
     - run 9, and early leaves with a smaller driver among the tree's sizes
     - 1,075
     - +100.4
     - +5.9
     - 27.8
   * - 11
     - run 10, with ``BUFx2`` and ``BUFx3`` allowed as leaf drivers
     - 1,112
     - +114.0
     - +2.2
     - 26.0
   * - 12
     - run 11 with the cut resistances in every extraction, on the partition rebuilt so
     - 1,096
     - +117.1
     - +3.9
     - 27.3
   * - 13
     - run 12 without the repair at global routing
     - 1,095
     - +67.3
     - +3.6
     - 26.7

Hold
----

Run 1 alone took away 1,711 buffers: at the top's global routing the hold repair met its
margin after 1,063 buffers and went on to 2,471. Moving the repair to the extracted routes
(run 2) took the count to 822, because the estimates had priced the ``clk`` trunks 30 to 40 ps
slow. On one crossing endpoint, before any hold buffer, the capture clock read 293.7 ps on the
placement estimate, 308.7 ps on global routes and 264.4 ps extracted, while the launching
branch read within 7 ps in all three. Inside the routing stage the repair reads both corners,
so the fast libraries lose the non-unate arcs of the XOR and XNOR cells and the port delays
take their reference register from both corners (run record "Fast-corner arcs of the XOR and
XNOR cells"). The repair was therefore moved into a stage that reads the fast libraries alone
and the constraints after the parasitics (runs 4 and 6). That stage added more buffers than
the routing stage's repair did for the same endpoints and the same slacks: timed both ways on
one database, 617 endpoints under the margin read identical slacks, and the stage with the
fast libraries alone added 1,168 buffers against 608. The reason lies inside the router's
repair and was not found. Run 3 failed sign-off's electrical check on a reset input whose
wire the earlier hold buffers had split, which is why the design rules are now repaired on
the extracted routes too.

Sign-off read 3.1 to 5.8 ps less hold than the repair's session in these runs. On the worst
endpoint of run 12 the launch side agreed within 2 ps, while the capture clock arrived 4.1 ps
later at sign-off, along ``clk`` trunk nets that carry the tree's wider spacing, which
sign-off holds to the LEF's spacing. Counting the cut resistances in the flow's extraction
(run 12), which the platform gives its estimates and sign-off's extraction counts, did not
close that part of the gap.

Clock tree
----------

With the hold repaired on extracted wires the top's registers spread by 36.4 ps at SS (run 6).
The latest were the gated data registers of the stream slices, up to 21 ps after the mean,
behind clock gates that a leaf buffer fed alone, and the earliest the slices' ungated control
registers on a leaf that spans 69 um, 13 ps before it. A buffer in front of each early leaf
(runs 7 and 8) overshot: on the 69 um leaf a ``BUFx4`` added 35 ps where the trial promised
about 12, and the control registers became the latest. Tapping the three late gates ahead of
their feeding buffer (run 9) brought them within 10 ps of the mean and the report to 28.2 ps.
Sizing the early leaves' drivers on the trial's own wires (runs 10 to 13) took it to 26.0 to
27.8 ps. Attempts 7 and 8 missed; run 9 was the third change aimed at the cause and the first
to pass.

.. list-table:: clock report of run 13 (ps)
   :header-rows: 1

   * - item
     - SS
     - FF
   * - the top's registers, mean and skew
     - 412.1, 26.7
     - 250.5, 21.2
   * - partition copies against the top's registers
     - -11.8 to +16.4
     - -5.0 to +10.8
   * - widest difference across the crossings
     - 19.6
     - 17.2

Before and after
----------------

The figures of release 1.2 are those of its clean sign-off run, which is run 13 with the
partition rebuilt the same way (run record "Clean sign-off run of release 1.2"). The
buffers are counted by ``make hold-causes`` on each release's databases (excerpts in
``runs/excerpts/hold_causes_1_1_*.txt`` and ``hold_causes_1_2_*.txt``).

.. list-table:: hold buffers by clock pair, top (needed, by the count's rule, in parentheses)
   :header-rows: 1

   * - clock pair
     - release 1.1
     - release 1.2
   * - ``axi_clk`` register to ``clk`` register
     - 2,167 (2,159)
     - 716 (716)
   * - ``axi_clk`` port to ``axi_clk`` register
     - 268 (267)
     - 126 (126)
   * - ``clk`` port to ``clk`` register
     - 172 (169)
     - 143 (142)
   * - ``clk`` register to bank
     - 337 (133)
     - 82 (45)
   * - partition output to ``clk`` register
     - 634 (0)
     - 0
   * - ``clk`` register to ``clk`` register
     - 241 (11)
     - 11 (5)
   * - other pairs
     - 37 (2)
     - 17 (2)
   * - all, area
     - 3,856 (2,741), 326.4 um2
     - 1,095 (1,036), 92.0 um2

On the crossings from ``axi_clk`` the buffers now delay an endpoint by 30.8 ps on average
where 20.9 ps is needed, against 84.6 ps and 15.3 ps before. The need grew because the two
trees' insertion grew from about 378 ps to 412 ps at SS, and with it the OCV on them, and
because each buffer is the smallest that closes the endpoint rather than a stack of them.

.. list-table:: both levels, before and after (base, 1.299 ns)
   :header-rows: 1

   * - figure
     - partition 1.1
     - partition 1.2
     - top 1.1
     - top 1.2
   * - hold buffers
     - 908
     - 396
     - 3,856
     - 1,095
   * - sign-off setup at SS
     - +44.7 ps
     - +52.9 ps
     - +107.9 ps
     - +67.3 ps
   * - sign-off hold at FF
     - +12.2 ps
     - +3.8 ps
     - +11.2 ps
     - +3.6 ps
   * - insertion of the top's registers, SS and FF
     -
     -
     - 378.4 ps, 228.6 ps
     - 412.1 ps, 250.5 ps
   * - skew among the level's registers, SS (clock report)
     - 15.1 ps
     - 15.2 ps
     - 30.6 ps
     - 26.7 ps
   * - standard-cell power at the workload
     - 3.38 mW
     - 3.35 mW
     - 3.61 mW
     - 3.56 mW
   * - routed utilization
     - 52.05%
     - 51.63%
     - 52.10% over the L
     - 51.88% over the L

Gate-level simulation
---------------------

The whole sign-off run of run 12 failed its gate-level simulation in every test, and so did
the power and drop checks, whose workload runs on the final netlist: the configuration
written over AXI4-Lite never reached the ingest (``stored CORESET before START: STATUS
0x00000000``), although the equivalence checks proved the final netlist equal to the
synthesized one and to the RTL. Netlists written from the intermediate databases located it:
the one after the tree passed every test, and the one after global routing failed them all.
Between the two, the repair at global routing had swapped the inputs of 31 cells
(commutative pins of AND, OR, AO32, FA, MAJ and XOR cells) and resized or changed the
threshold of 254, and nothing else of the netlist changed until fill. Run 13 leaves that
repair out at the top, where setup is met by 67 ps without it, and passes all 24 tests. Which
of those changes the simulation reacts to was not found; the partition, whose repair at
global routing stays, passes its own gate-level simulation.

Partition
---------

The partition takes the same repair. With the routing stage's repair it needed 186 buffers
and routed at 51.46%, under the half point around 52%. With the stage that reads the fast
libraries alone it needed 445 and routed at 51.64%, and with the cut resistances 396 at
51.63%. Sign-off reads +52.9 ps of setup and +3.8 ps of hold, against +44.7 and +12.2 in
release 1.1, so the step of setup that the record "Partition setup from release 1.0 to 1.1"
traced is taken back by 8.2 ps.

Not checked
-----------

Runs 2, 5 and 7 were not signed off, and runs 1 to 11 only for timing. Which change of the
repair at global routing makes the gate-level simulation of the top fail was not traced. Why
the router's hold repair adds twice the buffers in a
session with one corner was not found. A lower insertion of the top's registers, which could
cut the crossings' OCV by at most about 5 ps at FF, was not tried. The hold margins were not
lowered to the gaps, which would save further buffers at the cost of the 2 to 4 ps that sign-off
keeps now.
