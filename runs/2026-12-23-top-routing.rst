Clock tree, routing and sign-off of the top
===========================================

The placed top (19,453 cells, 52.4% of the L) was taken through the clock tree, global and
detailed routing, fill and GDS with the four partition copies merged (``make top-final``),
against the routed partition's views, and the sign-off command was run on the final DEF and
GDS. The first pass had the M7 straps at a pitch of 10.8 um and failed static IR drop. The
second pass has them at 3.6 um and gives the figures below, unless a figure is marked as the
first pass's.

Clock tree
----------

Both trees are built from LVT ``BUFx4``, ``BUFx8`` and ``BUFx12f`` with clock wires estimated
on M5 and skew bounded at 30 ps. The partitions stay on the tree, and the tree builder counts
the insertion that their views give (``max_clock_tree_path``, 169 ps at SS). The bank clock
pins are taken off before the tree is built, as the partition does with its regfiles, and
each bank then gets one or two ``BUFx12f`` from the ungated ``clk`` net that brings its
clock pin nearest to the mean register arrival.

.. code-block:: text

   Clock net "clk" has 4404 sinks.   Latency 216.0 - 399.9 ps, skew 183.9 ps, wire 9409 um
   Clock net "axi_clk" has 473 sinks. Latency 170.4 - 186.6 ps, skew 16.3 ps, wire 1512 um

The ``clk`` skew that the tree builder prints is that of its sinks, with the partition clock
pins early by their own insertion. The ``axi_clk`` tree is small and came out about 200 ps
ahead of ``clk``. The hook therefore delays it at its root, one ``BUFx12f`` at a time, until
its mean register arrival is within 5 ps of that of ``clk``, so that the registers that
cross between the two trees are clocked together:

.. list-table:: arrivals after the hook, SS, estimated wires
   :header-rows: 1

   * - sinks
     - arrival (ps)
   * - ``clk`` registers, mean
     - 411.9
   * - ``axi_clk`` registers, mean, after 12 root buffers
     - 416.0 (207.9 before)
   * - bank clock pins
     - 0.2 to 7.6 from the ``clk`` mean
   * - partition registers (clock pin plus 169 ps)
     - 395.7 to 399.6
   * - top registers that feed the partitions and take their results
     - 409.0 to 414.1

By this estimate the partitions' own registers come out 11 to 15 ps ahead of the top
registers beside them. The flat clock report on the extracted layout finds them later
(see below).

The worst flow-mode paths at placement ran from ``scan_en`` into the partitions (-102.3 ps
on ``u_decoder3``), because ``scan_en`` reached them through the tail of the tree that
drives the top's scan flops, a dozen buffers and 300 um from the pin. The hook gives the four
partition pins a branch of their own from the port (``scan_en_partitions``), which the
repair then buffered, and the path into ``u_decoder3`` ends at +79.5 ps after routing. These
paths are timed at 1.299 ns only in the flow's own mode, and shift runs at 10 ns.

After the tree the constraints are read again (``::clock_tree_built``), and setup and hold are
repaired with a hold margin of 10 ps. The repair added 2,135 hold buffers for 926 endpoints
after the tree and 2,178 for 362 at global routing. The worst endpoints were scan inputs
(``SI``) of neighbouring flops.

Routing
-------

Global routing on M2 to M7 was clean after five extra rounds:

.. code-block:: text

   Overflow of the first routes: 14542 tracks on 6269 gcell edges, 1991 edges short of tracks.
   Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.
   Total          8279809        418340            5.05%             0 /  0 /  0

Detailed routing ended with no violation. No signal wire is on M7, so no net crosses a
partition, and no cell or wire lies in the notch. Every row is filled with the plain fillers of the three threshold voltages, and
the partitions' GDS is merged with the fake memories left empty (``GDS_ALLOW_EMPTY``).

Power grid
----------

The first pass dropped 2.24% on VDD and 2.27% on VSS at the centre of ``u_decoder2``, against
the top's share of 1.5%. Each partition draws 32.9 mW, which the M7 straps carry from the feed
points (every 43.2 um along each strap) down to the partition's M6 pins. The M7 straps stand
at 3.6 um in the second pass, three times as dense, with the width and via arrays unchanged.

.. list-table:: static IR drop at the top
   :header-rows: 1

   * - M7 strap pitch
     - feed points
     - VDD
     - VSS
   * - 10.8 um (first pass)
     - 241 and 208
     - 2.24%
     - 2.27%
   * - 3.6 um
     - 714 and 616
     - 1.12%
     - 1.13%

With the partition's own 1.10%, a partition cell sees 2.2% of drop from the feed points,
against the limit of 3%.

Results
-------

Timing rests on the banks' and regfiles' typical-only views and is an estimate. The flow
reports read ``scan_en`` free, and the functional figure (``scan_en`` at 0) is in brackets.

.. list-table::
   :header-rows: 1

   * - figure
     - placement
     - after the tree
     - final, flow report
     - sign-off
   * - setup WNS at SS (ps)
     - -102.3 (+53.9)
     - +14.5 (+95.6)
     - +79.5 (+111.8)
     - +118.0
   * - setup TNS at SS (ps)
     - -102.3
     - 0
     - 0
     - 0
   * - hold WNS at FF (ps)
     - -36.2 (ideal clocks)
     - +9.2
     - +10.7
     - +9.9
   * - cells (taps and fill aside)
     - 19,453
     - 21,925
     - 29,738
     - 29,738 placed
   * - SLVT share
     - 1.6%
     - 2.2%
     - 4.4%
     -
   * - utilization of the L
     - 52.4%
     - 52.6%
     - 53.3%
     -

The first pass ended at +132.2 ps of setup and +6.9 ps of hold at sign-off, with 29,103
cells.

The worst setup path at sign-off is in the extractor's bundle walker
(``u_extractor.u_walker.element_first[1]`` to ``scale_triple[14]``, +118.0 ps), and the worst
hold path at FF a scan shift path in the extractor (``u_extractor.u_streamer.cand_data[58]``
to ``u_information.row_counted``, +9.9 ps). Clock skew is 29.1 ps, port-register skew 14.5 ps
on ``clk`` and 4.5 ps on ``axi_clk``, and the largest clock slew 26.3 ps. The layout has
235,378 um of signal wire and 259,275 vias. Power is 168.8 mW, of which 131.5 mW are the four
partitions (their own run's figure) and 16 mW the banks' budget, so power and IR drop are
estimates.

Sign-off
--------

``signoff run signoff/pdcch_blind_decoder.toml -j 8 --record`` took 41 minutes and ended
SIGNOFF OPEN. It passed 28 checks, among them bench, mutants (27 of 30), gatesim, equiv,
rtl, structure, crossings, slack, clocks, electrical, routing, drc (no marker outside the
stock blocks' classes), lvs, power and ir. Levels was open, because the partition's own
whole run, rerun first on the same GDS and RTL, had ended OPEN on mutants (20 of 30 caught, 26
needed). The partition's testbench then gained tests, its whole run was repeated on the same
GDS and ended SIGNOFF PASS (29 checks, mutants 28 of 30), and levels alone then passed at the
top (``--only levels``):

.. code-block:: text

   SIGNOFF PASS polar_list_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed, 25 s

No whole run of the top followed, so its verdict stands at OPEN. This run wrote the top's
rows of ``runs/signoff.csv``.

The first pass (the same layout with M7 at 10.8 um) failed structure, crossings, ir, mutants
and record:

.. code-block:: text

   fail constant_output: 3 constant outputs not listed: s_axi_bresp[0], s_axi_rresp[0], s_axi_rresp[1]
   fail unread_input: 4 unread inputs not listed: s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]
   fail unlisted/func: 662 crossings with no [[crossing]] entry
   fail drop/VDD: 2.2426 % (at most 1.5), 15.7 mV at u_decoder2 (235.917, 107.103)
   fail all: 73.333 % (at least 85), 22 of 30 caught
   error run: runs/signoff.csv has no row for pdcch_blind_decoder

The slave answers with OKAY or SLVERR alone and its registers are word-aligned, which the
configuration now allows with those reasons, and ``axi_clk`` is declared related to ``clk``
(the same rising edges). The testbench had caught 22 mutants then, and 27 in the second pass.

Flat timing
-----------

Both levels' final netlists were linked flat with each partition copy annotated with the
partition's extracted parasitics (``make flat-timing``, on the netlists and SPEF that the
partition's run and the top's second run wrote).

.. list-table:: flat timing, both modes
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ps)
     - hold WNS (ps)
     - unconstrained endpoints
   * - func
     - SS
     - +70.5
     - +30.0
     - 0
   * - func
     - FF
     - +397.2
     - +10.0
     - 0
   * - scan_shift
     - SS
     - +4,648.9
     - +30.0
     - 0
   * - scan_shift
     - FF
     - +4,810.5
     - +10.0
     - 0

The worst flat setup path is inside ``u_decoder2`` in the survivor loop
(``u_sorter.operand_parent[16]`` to ``u_survivor.stage2[99]``), as in the partition's own
run. The clock report (``make clock-report``) gives these arrivals with extracted wires:

.. list-table:: mean clock arrival (ps)
   :header-rows: 1

   * - registers
     - SS
     - FF
   * - top, ``clk``
     - 353.6
     - 210.9
   * - top, ``axi_clk``
     - 358.1
     - 212.7
   * - ``u_decoder0`` to ``u_decoder3``
     - 393.1 to 401.0
     - 238.4 to 252.0
   * - every port register in its bound
     - yes
     - yes

Registers that cross between ``clk`` and ``axi_clk`` differ by 15.0 ps at most. The
partitions' registers are 38 to 43 ps later than the top registers beside them at SS, where
the placement estimate had them 11 to 15 ps earlier, because the extracted ``clk`` tree at
the top is about 60 ps faster than its estimate while the partitions' insertion comes from
their extracted views. No path fails on it, but the next pass should tap the partition clock
pins about 40 ps earlier in the tree.

Not run
-------

The B-stepping period was not run at the top, and the partition clock pins were not moved
after the flat clock report.

Whole run after the partition passed
------------------------------------

Once the partition's own whole run gave SIGNOFF PASS on the same GDS, the top's whole run
was repeated on the same layout (``signoff run signoff/pdcch_blind_decoder.toml -j 8``, 37
minutes) and passed every check:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1611 s
   PASS  routing      6 of 6 items passed, 1730 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pdcch_blind_decoder: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Flat timing on the two levels' final netlists and parasitics from these runs
(``make flat-timing``) gave the figures above, and the clock report and the SLVT share
(``make clock-report vt-share``, 2.9% in the partition and 4.4% at the top) passed.

.. image:: pictures/pdcch_blind_decoder_routed.png
