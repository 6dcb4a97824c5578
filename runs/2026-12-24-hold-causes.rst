Hold buffers of release 1.1 by cause
====================================

The routed top of release 1.1 carries 3,856 hold buffers, 17% of its 22,759 cells and
326.4 um2, and the partition 908 (80.3 um2). ``make hold-causes`` counts them by clock pair
and by what the hold check of the endpoint that each buffer serves is made of. It times the
sign-off netlist of the level with sign-off's FF parasitics in ``func`` mode, the fast corner
alone, the partition read through its fast view at the top. For each buffer it takes the
worst endpoint that the buffer feeds and splits that endpoint's requirement into the skew
between the two registers without derates, the OCV on the part of the two clock paths that
they do not share, the source latency between the clock ports, the uncertainty and the
library hold time. The data path's own delay is its delay less that of the hold buffers on
it, and the padding that the endpoint needs is the requirement less that own delay. A buffer
whose endpoint would meet hold without any of its buffers is counted as having no cause. The
run was made on the databases of the clean run of release 1.1, before any change of this
release, and the reports are kept as excerpts (``runs/excerpts/hold_causes_1_1_*.txt``).

.. list-table:: top, buffers (area in um2) by clock pair and cause
   :header-rows: 1

   * - clock pair
     - needed, by cause
     - not needed
     - mean padding needed (ps)
     - mean delay of the buffers (ps)
   * - ``axi_clk`` register to ``clk`` register
     - 2,159 OCV (184.0)
     - 8 (0.6)
     - 15.3
     - 84.6
   * - ``axi_clk`` port to ``axi_clk`` register
     - 267 source latency (23.9)
     - 1 (0.1)
     - 47.6
     - 71.5
   * - ``clk`` port to ``clk`` register
     - 169 OCV (15.0)
     - 3 (0.2)
     - 18.6
     - 39.6
   * - ``clk`` register to bank
     - 133 hold time (10.6)
     - 204 (17.1)
     - -3.7
     - 43.7
   * - partition output to ``clk`` register
     - 0
     - 634 (52.2)
     - -16.6
     - 48.8
   * - ``clk`` register to ``clk`` register
     - 11 skew (1.0)
     - 230 (18.3)
     - -27.8
     - 18.4
   * - other pairs
     - 2 OCV (0.2)
     - 35 (3.1)
     -
     -
   * - all
     - 2,741 (234.8)
     - 1,115 (91.6)
     -
     -

Two things stand out. The buffers on the paths from the AXI configuration registers to the
search control's copies of them delay each endpoint by 84.6 ps on average, where 15.3 ps was
needed, and 1,115 buffers serve endpoints that need none at sign-off. The count as a whole
is padding well beyond the need, not a tree that asks for it. The causes of the need itself
are these:

- The crossings from ``axi_clk`` to ``clk`` share no clock pin, because the two clocks enter
  at their own ports. The 5% OCV falls on the whole insertion of both sides (219 ps and 228 ps
  at FF), 22.3 ps, and the 20 ps limit between the ports adds to it. Without OCV on the part
  that the clock paths do not share, 2,134 of these 2,159 buffers would go, and without the
  skew between the registers 194.
- The ``axi_clk`` ports carry 40 ps of source latency on their own paths: the constraints put
  the limit between the two clock ports on ``axi_clk`` as -20 ps early and +20 ps late, and
  the timer gives a path from a port no credit for a clock that both sides share.
- Inside ``clk`` the registers that talk to each other share 128 ps of their 230 ps insertion
  on average, and OCV on the rest costs 5.0 ps. Skew explains 11 buffers at the top and OCV
  none, so the tree's shape is not what the padding pays for.

In the partition 565 of the 908 buffers are needed: 333 for the regfiles' 50 ps hold time
and 232 for the OCV on paths from the stream ports, whose clock is the tree's own. Without
OCV 39 buffers would go, without skew 43.

Where the padding came from
---------------------------

The repair logs give the rest. At the top the hold repair after the tree found 543 endpoints
and added 1,385 buffers, and the one at global routing found 492 endpoints, the worst 8.1 ps
under the margin, and added 2,471. That repair met the margin after 1,063 buffers and went on
adding buffers to endpoints that already met it, which the router does unless it is told to
keep nothing in hand at such endpoints. Both repairs read the clock from estimated wires. On
one crossing endpoint, timed on the same database three ways at FF before any hold buffer,
the capture clock arrived at 293.7 ps on the placement estimate, 308.7 ps on the global
routes and 264.4 ps on the extracted routes, while the launching ``axi_clk`` branch read
within 7 ps in all three. The estimates price the ``clk`` trunks 30 to 40 ps slow, so the
repairs padded the crossings for skew that routing then removed.

.. code-block:: text

   global routing, top, release 1.1
   [INFO RSZ-0046] Found 492 endpoints with hold violations.
           3 |      20 |    1063 |            0 |    +0.2% |   7.728 |   0.000 | ...
       final |     283 |    2471 |            0 |    +0.4% |  14.040 |   0.000 | ...

Not checked
-----------

The count takes ``func`` mode only, so buffers that serve shift paths alone are not told
apart from those that serve nothing. Other corners were not split. A buffer that serves
several endpoints is counted once, under the endpoint that needs the most padding. The
report names OCV as the cause of a crossing even where the source latency alone would need
the same padding, because it names the largest component.
