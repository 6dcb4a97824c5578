Clock tree, routing and sign-off of the partition
=================================================

The placed partition (list size 5, 26,373 cells, 52.0% utilization) was taken through the
clock tree, global and detailed routing, fill, GDS and its views for the top
(``make final views``), and the sign-off command was run on the final DEF and GDS. The first
pass ran before the scan chains were stitched. The second ran on the stitched placement
(four chains of 1,257 or 1,258 flops) and gives the figures below, unless a figure is marked
as the first pass's.

Clock tree
----------

The tree is built from LVT ``BUFx4``, ``BUFx8`` and ``BUFx12f`` with clock wires estimated on
M5, and its skew is bounded at 30 ps, which is also the limit for port registers. The
regfile clock pins are disconnected before the tree is built and connected to the register
tree afterwards. The tree builder reported this:

.. code-block:: text

   Clock net "clk" has 5029 sinks.
   Created 236 clock buffers.
   Latency 223.5 - 235.2 ps, skew 11.7 ps, largest slew at a register 44.9 ps, wire 8921 um

In the first pass the hook joined each regfile to the leaf net whose buffer stood nearest.
Most flops near the path memories sit behind clock gates, so the nearest leaves were gated,
and the regfiles would have been clocked through an ICG whose enable has nothing to do with
them. The hold report showed this (``wclk`` at 178.9 ps at FF against 121.6 ps at a flop
that feeds it). The next hook allowed only ungated leaves. These are few, and three
regfiles ended on one leaf 67.6 um away, with their clock at 538.6 ps at SS against 209.2 ps
at the flops that capture their read data (354 ps of setup skew).

The hook now in place gives each regfile its own ``BUFx12f``, or two in series, and feeds it
from the ungated tree net that brings the clock pins nearest to the mean register arrival.
It tries the twelve nearest nets and one or two buffers on each. The first buffer stands at
the tap, so that the long wire to the regfile loads no tree net.

.. list-table:: regfile clock arrival at SS, estimated wires
   :header-rows: 1

   * - hook
     - regfile clock pins
     - from the mean register arrival
   * - nearest leaf, gated ones included (first pass)
     - behind clock gates
     - not usable
   * - nearest ungated leaf (first pass)
     - 3 regfiles on one leaf, 67.6 um away
     - up to +289 ps
   * - own buffers from the ungated tree (first pass)
     - 1 or 2 buffers, taps 20 to 55 um away
     - 0.8 to 17.9 ps
   * - own buffers from the ungated tree (second pass)
     - 1 or 2 buffers, taps 7 to 73 um away
     - 0.1 to 27.0 ps

After the tree the constraints are read again (``::clock_tree_built``), setup and hold are
repaired with a hold margin of 15 ps, and the cells are legalized. The repair added 1,353
hold buffers for 893 endpoints, against 853 for 439 before the chains were stitched. The
regfile inputs need 50 ps of hold (55 ps with the 10% derate of the typical-only views).

Routing
-------

Global routing on M2 to M6 was clean after two extra rounds:

.. code-block:: text

   Overflow of the first routes: 1105 tracks on 582 gcell edges, 112 edges short of tracks.
   Overflow: 15 tracks on 15 gcell edges, 0 edges short of tracks.
   Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.
   Total          1270061        306689           24.15%             0 /  0 /  0

Repair on the global routes left +29.8 ps and added 222 hold buffers. Detailed routing
ended with no violation. Every row is filled with plain fillers of the three threshold
voltages, with the taps kept. Decap cells are left out, because fill goes in after
detailed routing and their M1 shapes could break spacing to the wires. The platform appends
its own fill list to the configuration's, so the list is given on make's command line.

The views for the top are written from the routed database with extracted parasitics, one
corner a session, from the constraints without ``set_driving_cell``. Clock to ``res_valid``
at the smallest load is 144 ps in the fast view, 189 ps in the typical one and 268 ps in
the slow one.

Results
-------

Timing rests on the regfiles' typical-only views and is an estimate. The flow reports
read the scan enable free, and the functional figure (``scan_en`` at 0) is in brackets.
The sign-off figures are those of the whole run.

.. list-table::
   :header-rows: 1

   * - figure
     - placement
     - after the tree
     - final, flow report
     - sign-off
   * - setup WNS at SS (ps)
     - +110.5 (+137.0)
     - +16.4 (+45.1)
     - +48.8 (+58.2)
     - +61.2
   * - setup TNS at SS (ps)
     - 0
     - 0
     - 0
     - 0
   * - hold WNS at FF (ps)
     - -6.5 (ideal clocks)
     - +15.0
     - +12.3
     - +11.4
   * - cells (taps and fill aside)
     - 26,373
     - 27,595
     - 27,817
     - 27,817 placed
   * - SLVT share
     - 5.1%
     - 1.4%
     - 2.9%
     -
   * - utilization
     - 52.0%
     - 53.2%
     - 53.5%
     - 53.5%

The first pass ended at +49.5 ps of setup and +15.1 ps of hold at sign-off, with 27,306
cells at 53.1%.

The worst setup path at sign-off runs from ``res_ready`` into the clock gate of the output
registers (``u_output_gate``, +61.2 ps), and the worst between registers is in the survivor
loop (``u_sorter.operand_parent[16]`` to ``u_survivor.stage2[99]``, +71.2 ps). The worst hold
paths at FF are scan shift paths, from ``u_channel.g_header[1].held_rnti_low[12]`` to
``u_sorter.held_not_after[35]`` (+11.4 ps) and from ``u_result.shift[2]`` to
``u_scheduler.current[38]`` (+12.0 ps). Flat timing with the top reads hold 4 to 6 ps worse,
which this leaves room for. Clock skew at sign-off is 17.8 ps, port-register skew 8.4 ps and
the largest clock slew 32.0 ps. The layout has 178,858 um of signal wire and 313,983 vias.

Sign-off
--------

``signoff run signoff/polar_list_decoder.toml -j 8`` took 9 minutes. It passed 27
checks, among them bench, coverage, gatesim, equiv, rtl, structure, slack, clocks,
electrical, routing, drc (no marker outside the stock blocks' classes), lvs, power
(32.9 mW, an estimate on the regfiles' Liberty and power budgets) and ir (1.10% against
1.5%, fed over the M6 straps that are the partition's supply pins). The decoding goal was
met (2,008 cycles against 2,400). Frozen, antenna, rebuilt, levels and faults had nothing
to judge, and this run wrote ``runs/signoff.csv`` for the record check.

Mutants failed, because the testbench run without mutants fails on the RTL as Yosys reads
it (candidate 1 gives a one-beat result header where two beats are expected), while the
same testbench passes on the RTL in bench and on both netlists in gatesim. The testbench is
still being finished, and the check stands in ``signoff/pending``.

The first pass failed bench, coverage, mutants, gatesim, power, ir and the decoding goal,
because the testbench did not build then, and structure on ``scan_out[3:0]`` (constant) and
``scan_in[3:0]`` (unread) before the chains were stitched. These cleared in the second pass.

The B-stepping period and flat timing with the top were not run.

.. image:: pictures/polar_list_decoder_routed.png
