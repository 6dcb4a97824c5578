Trial placement of both levels
==============================

Both levels were placed at 1.299 ns with scan flops swapped in and the RTL's clock gates
kept, and timed at the slow corner with ideal clocks (``make place``, ``make top-place``).

Partition
---------

At list size 4 the partition placed at 51.9% in a core of 76.8 x 115.8 um with 78.6 ps of
slack. With ``LIST_SIZE`` set to 5 (see the list-size record) the core was redrawn as
84.6 x 127.2 um, which places at 52.0%:

.. code-block:: text

   setup WNS, slow          111.5 ps (8.6% of the period)
   hold WNS, fast            -5.2 ps (before the clock tree)
   setup WNS, slow, func    144.0 ps (scan_en at 0)
   cells                    26373 (and 1690 taps)
     SLVT                    1346    5.1%
   utilization               52.0% of 10760.9 um2

The worst functional path runs from the survivor select through the metric adders
(a chain of full adders) to the second survivor cycle's rank count
(``u_survivor.stage2[75]``, 144 ps to spare). The path memories stand in two mirrored
columns at the north ends of the east and west edges, and the channel buffer sits by the
south pins.

.. image:: pictures/polar_list_decoder_placed.png

Top
---

The first top placement, on the plan's 370 um outline with views of an earlier and larger
partition, filled the L to 55%. With the list-size-4 partition the outline went to
356.4 um (49.2%) and then 347.76 um (51.7%), where the banks no longer fitted their
quadrant below the west arm until the gap between stacked banks went from 3.36 to 1.2 um.
With the list-size-5 partition the outline is 372.6 um with a 186.3 um notch:

.. code-block:: text

   setup WNS, slow         -223.7 ps (-17.2% of the period)
   hold WNS, fast           -35.0 ps (before the clock tree)
   setup WNS, slow, func    129.7 ps (scan_en at 0)
   cells                    19297 (and 8513 taps)
     SLVT                     246    1.3%
   utilization over the L    52.42%

Every failing path in the flow's own mode starts at ``scan_en``. The first placement had
also budgeted ``scan_en`` against ``axi_clk``, which timed it into ``clk`` registers with a
fifth of the period (-714 ps); it is now budgeted against ``clk`` alone, and the partition
gives it the stream ports' 60% split. What remains is the unbuffered path from the south
pin to the partitions' ``scan_en`` pins, up to 300 um away, which the tree and repair steps
of the first full pass must buffer. With ``scan_en`` at 0 the worst path is in the
extractor's bundle walker (``u_extractor.u_walker.span_first[12]``, 129.7 ps).

The top's check of placed designs fails on the partitions' ``scan_out[15:0]``, which have no
timing arc until the chains are stitched, so it is not run at the top yet
(``make top-check-placed``). The top floorplan check passes.

.. image:: pictures/pdcch_blind_decoder_placed.png

Not run: clock tree, routing, extraction and sign-off of either level.
