Routed utilization at both levels
=================================

Release 1.0 routed at 53.5% in the partition and 53.35% over the L, against 52%. Its outlines
had been sized from the first placement, so the growth from placement to the routed database
was never examined. This record counts that growth by cause on a rebuild of the 1.0 flow,
removes the causes that no target asks for, derives the hold margins from measured gaps, and
sizes both outlines from the routed area that is left. Every run below is a whole flow from
synthesis at 8 threads, with the partition first and the top on that partition's views.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - outlines
   * - 1.0
     - the flow of commit cad5a40, rebuilt
     - 86.778 x 129.33 um, 372.6 um square
   * - 1
     - the router's crosstalk buffering off, scan chains ordered by clock leaf after the tree
     - as 1.0
   * - 2
     - run 1 with the partition's hold margin at 5 ps (partition only)
     - as 1.0
   * - 3
     - run 2 with the top's hold margin at 8 ps, on the new outlines
     - 88.56 x 129.33 um, 378 um square

Repair at the top's global routing
----------------------------------

The design repair at the top's global routing put 5,887 buffers into 5,418 nets and resized
2,624 cells, and reported 5,638 nets "into or over blocks that need sharper edges". A report of
slew, capacitance and fanout limits taken on the same global routes just before that repair
lists no violator. The same repair, taken back and made again in one session with the router's
crosstalk cures turned off, added one buffer in one net. The buffers were the router's cures of
crosstalk on nets that run into the partitions and banks or over them, which no limit of the
specification asks for and which sign-off does not time, so the cure is turned off from the
floorplan on at both levels (the router's setting is in the tools folder). Nothing in the
partition and bank views was found to misstate a pin limit: the partition's input pins carry
the cells' 320 ps slew limit and the banks' the kit's 227 ps.

.. list-table:: top, design repair at global routing
   :header-rows: 1

   * - run
     - buffers
     - nets
     - resized
     - cells routed
     - cell and tap area (um2)
   * - 1.0
     - 5,887
     - 5,418
     - 2,624
     - 30,313
     - 4,398.7
   * - 1
     - 3
     - 3
     - 3
     - 22,768
     - 3,762.3

Hold repair
-----------

``make hold-report`` walks forward from every hold buffer of a routed database to the pins
that it serves and counts the buffers and their area by the class of those pins. Nearly all
scan-input buffers sat between chain neighbours on different leaves of the clock tree: of
5,020 scan-input pairs in the partition, the 1,896 pairs across leaves held 584 of the 595
buffers, and the 3,124 pairs on one leaf held 11. The chains were stitched by location before
the tree existed. They are now ordered again after the tree is built, keeping each chain's
flops, ends and direction of travel but taking the flops of one leaf net in a row, which cut
the steps between leaves from 1,898 to 247 in the partition and from 2,031 to 291 at the top.

.. list-table:: hold buffers by endpoint class, routed (count, area in um2)
   :header-rows: 1

   * - class
     - partition 1.0
     - partition 3
     - top 1.0
     - top 3
   * - scan inputs
     - 615, 45.4
     - 28, 2.4
     - 1,210, 101.3
     - 73, 5.9
   * - regfile and bank inputs
     - 741, 65.0
     - 657, 56.8
     - 449, 37.0
     - 337, 27.7
   * - functional, from input ports
     - 202, 20.5
     - 214, 20.4
     - 472, 40.8
     - 398, 35.5
   * - functional, from registers
     - 17, 1.4
     - 9, 0.7
     - 2,968, 242.0
     - 3,048, 257.2
   * - all
     - 1,575, 132.3
     - 908, 80.3
     - 5,099, 421.1
     - 3,856, 326.3

A buffer that serves pins of two classes is counted under the first of them in the table's
order; scan-enable and clock-gate pins are counted as functional. The regfile and bank inputs
need about 50 ps of hold at every corner in the macros' models, and stay. At the top, 421 of the
endpoints that remain are the crossings from the AXI configuration registers to the search
control's copies of them, launched up to 20 ps early by the limit between ``axi_clk`` and
``clk`` at the ports and behind the configuration registers' clock gate, about 45 ps short
before repair. They are real hold checks under the stated clock limit and stay.

Hold margins
------------

Each margin covers the hold that detailed routing takes off the repair's aim, the gap between
the flow's final figure and sign-off's, and the gap between sign-off of the level alone and
flat timing. Flat timing now also gives the worst hold of the registers and regfiles inside the
four copies.

.. list-table:: hold at FF (ps)
   :header-rows: 1

   * - level, run
     - repair aim
     - flow, routed
     - sign-off
     - flat timing
   * - partition, 1.0
     - 15
     - 12.3
     - 11.4
     - not run
   * - partition, 1
     - 15
     - 14.7
     - 14.5
     - 14.5 inside the copies
   * - partition, 3
     - 5
     - 12.2
     - 12.2
     - not run
   * - top, 1.0
     - 10
     - 11.2
     - 10.7
     - 10.7 (clean run of release 1.0)
   * - top, 1
     - 10
     - 5.9
     - 2.8
     - 8.1

In the partition routing took up to 2.7 ps, sign-off read up to 0.9 ps less, and flat timing
read the copies as the partition's own run did, so the margin is 5 ps (3.6 ps rounded up). The
views now carry the partition's wires and the top taps the copies' clock pins from them, which
is why the 4 to 6 ps of flat penalty that the old 15 ps allowed for no longer appears. At the
top routing took up to 4.1 ps and sign-off read up to 3.1 ps less, while flat timing read the
top's endpoints better than sign-off did, so the margin is 8 ps (7.2 ps rounded up). The lower
partition margin changed the hold buffers little (950 in run 1, 982 in run 2), because the
router's hold repair also pads ends that already meet the margin, and most of the count is the
regfile inputs' own requirement. Run 3 took 908 in the partition and 3,856 at the top.

Outlines
--------

The partition of run 2 routed at 53.1% with 5,711.9 um2 of cells, taps and regfiles, which
needs 10,984 um2 of core at 52%. Only the width changes, from 1,567 to 1,600 sites, so the
regfile columns, the pin edge and the heights at the top stay. The top's own cells of run 1
(3,762.3 um2), the banks and four partitions at the new die area need an L of 106,143 um2,
and the L of a 378 um square, three quarters of its 375.84 um core square, is 105,942 um2.
Both lie inside the locked die-area bands. Two copies and their 5.4 um channel take 182.52 um
of the 186.84 um that an arm leaves.

.. list-table:: routed utilization (project's check)
   :header-rows: 1

   * - run
     - partition
     - top, over the L
   * - 1.0
     - 53.5%
     - 53.35%
   * - 1
     - 53.1%
     - not measured on the old L check
   * - 2
     - 53.1%
     - n/a
   * - 3
     - 52.05%
     - 52.10%

Run 3 at placement: 50.93% in the partition and 51.72% over the L. Sign-off's setup and hold
on run 3: partition +44.7 and +12.2 ps at 1.299 ns. The utilization check now applies one rule
at both levels, 52% within half a point on the routed database of each revision, and at most
52.5% on a placement, and ``make own-check-faults`` sees both checks fail on a routed database
with 120 um2 (partition) and 1,100 um2 (top) of extra buffers.

Not done
--------

The partition's input ports still take about 20 um2 of hold buffers, because the stream
inputs have a minimum delay of 0 at the copy's mean clock arrival, while the top's slices
drive them from registers. A nonzero minimum would be a change of the port budgets and was not
made. The router's padding of ends that already meet the hold margin can be turned off, which
saved about a quarter of the buffers in a trial on the partition's tree, and was not adopted.
