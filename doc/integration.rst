Integration
===========

``pdcch_blind_decoder`` is delivered as an L-shaped hard block, a 378 um square with
its northeast 189 x 189 um notched out for the LDPC decoder's input buffers. It takes
LLRs from the PDCCH demapper on its west edge, and talks to the L1 control processor
through the DCI stream and the AXI4-Lite slave on its south edge. Inside it, four copies
``u_decoder0`` to ``u_decoder3`` of the hardened partition ``polar_list_decoder``
(88.56 x 129.33 um) stand in the two arms of the L. Coordinates below are in um from the
block's southwest corner.

Revisions
---------

Three revisions are delivered. The base and the B-stepping share the RTL, the function, the
outline, the pins, the macros and the power grid, and differ in their clock periods and in
the cells that the timing ECO adds, resizes, swaps or moves. The C-stepping is the
B-stepping top with the search number of the Interface chapter added by a functional ECO.
It uses the B-stepping partition as it is.

.. list-table::
   :header-rows: 1

   * - item
     - base (first stepping)
     - B-stepping
     - C-stepping
   * - ``clk`` period
     - 1.299 ns (770 MHz)
     - 1.250 ns (800 MHz)
     - 1.250 ns (800 MHz)
   * - ``axi_clk`` period
     - 2.598 ns
     - 2.500 ns
     - 2.500 ns
   * - scan shift, both clocks
     - 10 ns
     - 10 ns
     - 10 ns
   * - port budgets
     - shares of the periods above (see `Port budgets`_)
     - the same shares of the periods above
     - as the B-stepping
   * - SLVT share of cells
     - at most 25%
     - at most 35%
     - at most 35%
   * - function
     - the frozen RTL
     - the frozen RTL
     - the frozen RTL with the search number (DCI header bits 55:53, ``STATUS`` bits 5:3)
   * - layout
     - built from the frozen RTL by ``make signoff``
     - the base routed databases of both levels after timing-ECO rounds
     - the B-stepping top's routed database after one functional-ECO round; the
       B-stepping partition
   * - scan chain 19
     - 1,467 flip-flops, inverting
     - as the base
     - 1,470 flip-flops, not inverting
   * - GDS
     - first set, both levels
     - second set, both levels
     - third set, top alone, with the B-stepping partition merged in

The B-stepping is made from the signed-off routed databases of both levels of the base by
timing-ECO rounds of sizing, Vt swaps and buffering at 1.250 ns. A round may add, resize,
Vt-swap or move cells, and at most 6% of each level's cells, counted against the base
database, may be touched over all rounds. It changes no logic, so registers, scan chains and the netlist's function stay as
frozen, and each round is proved equivalent to the frozen netlist. The floorplan, pins,
macros and power grid stay as they are, so the LEF abstract and the supply pins of the
B-stepping are those of the base. Uncertainty, derates, corners and the port shares are
unchanged. Each round's WNS and its count of touched cells are handed over with the ECO
scripts and the second GDS set.

Every revision of both levels is routed to GDS, and the whole sign-off run of each of the
five configurations (the C-stepping has its top alone) gives SIGNOFF PASS (run record
"Clean sign-off run of release 1.3"). Flat timing across the hierarchy, the clock report
and the SLVT share pass on both revisions as well (run record "Clean sign-off run of release
1.2").

Clocks
------

``axi_clk`` must be ``clk`` divided by two in the SoC's clock controller, with each of its
rising edges on a rising edge of ``clk``. The block times every path between the two
clocks as a single-cycle path of ``clk`` and has no synchronizers, so the two clocks must
not come from different sources. The skew between the ``clk`` and ``axi_clk`` ports must
stay within 20 ps either way, at every corner and in both revisions. Timing adds this
limit to the setup and hold uncertainty of the paths between the two clocks. In scan shift
the tester drives both clocks at 10 ns with the same rising edges.

Every port delay is counted from the mean arrival of the port's clock at the block's
registers, not from the clock pin. The parent must therefore time the ports against the
clock as it arrives inside the block. The base layout of release 1.2 has these insertion
delays, measured by the project's clock report on the extracted layout of both levels (run
record "Clean sign-off run of release 1.2"):

.. list-table:: mean clock arrival after the clock pin, base
   :header-rows: 1

   * - registers
     - SS (ps)
     - FF (ps)
   * - top, ``clk``
     - 412.1
     - 250.5
   * - top, ``axi_clk``
     - 413.2
     - 248.1
   * - ``u_decoder0`` to ``u_decoder3``
     - 400.4 to 428.5
     - 245.6 to 261.4

The two trees are balanced against each other inside the block, and the registers that
cross between ``clk`` and ``axi_clk`` are clocked at most 19.6 ps apart.

Resets
------

Both resets are active low and synchronous to their own clock, so the clocks must run
while a reset is asserted. ``rst_n`` must be held low for at least 8 ``clk`` cycles and
``axi_rst_n`` for at least 4 ``axi_clk`` cycles, in both revisions. At power-up both are
asserted with both clocks running, and they can be released in either order. No
initialization is needed after release, and an AXI4-Lite access or an LLR beat may come in
the first cycle after a reset ends.

Either reset can also be asserted alone at any time.

* After ``rst_n`` alone, the configuration is kept. The stored CORESET is gone, so the
  demapper must send a new opener and the CORESET, and software must start the search
  again. A DCI that was being sent may be cut off without ``dci_last``.
* After ``axi_rst_n`` alone, the configuration registers hold their reset values and must
  be written again before the next opener. A search that was running finishes and its DCIs
  are sent.

The full rules are in the Interface chapter, section Clocks and resets.

Pins
----

Signal pins stand on two edges only. No pin is on the north or east edge, or on the notch
edges, and the block has nothing in the notch. Each pin is 0.024 um wide and 0.084 um deep
from the die edge. The positions below are pin centres along the edge, from the placed and
routed DEF of the base top, and the B-stepping keeps them.

.. list-table:: west edge, M4, 66 pins, from south to north at a pitch of 2.16 to 2.21 um
   :header-rows: 1

   * - ports
     - y (um)
   * - ``llr_valid``
     - 21.996
   * - ``llr_ready``
     - 24.156
   * - ``llr_data[0]`` to ``llr_data[63]``
     - 26.316 to 163.020

.. list-table:: south edge, M5, 218 pins, from west to east at a pitch of 0.72 to 0.77 um
   :header-rows: 1

   * - ports
     - x (um)
   * - ``scan_en``
     - 12.012
   * - ``scan_in[0]`` to ``scan_in[19]``
     - 12.732 to 26.844
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[0]`` to ``[11]``
     - 27.564 to 37.212
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[0]`` to ``[31]``,
       ``s_axi_wstrb[0]`` to ``[3]``
     - 37.980 to 65.436
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[0]`` to ``[1]``
     - 66.156 to 68.364
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[0]`` to ``[11]``
     - 69.132 to 78.780
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[0]`` to ``[31]``,
       ``s_axi_rresp[0]`` to ``[1]``
     - 79.500 to 105.468
   * - ``axi_clk``, ``axi_rst_n``, ``clk``, ``rst_n``
     - 106.236, 106.956, 107.724, 108.444
   * - ``dci_valid``, ``dci_ready``, ``dci_last``
     - 109.212, 109.932, 110.700
   * - ``dci_data[0]`` to ``dci_data[63]``
     - 111.420 to 158.172
   * - ``scan_out[0]`` to ``scan_out[19]``
     - 158.892 to 173.004

Within each row the ports follow in the order given, and the bits of a bus in increasing
index.

Port budgets
------------

The budget of a port is the share of its own clock's period that the parent may use
outside the block. The input delays have a minimum of 0, so the parent must hold an input
until the clock reaches the block's registers (see `Clocks`_). The budgets assume a
``BUFx2_ASAP7_75t_L`` driving each input and 10 fF on each output.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - share
     - base
     - B-stepping
     - scan shift
   * - ``llr_valid``, ``llr_data`` in, ``llr_ready`` out
     - ``clk``
     - 40%
     - 519.6 ps
     - 500.0 ps
     - 4.0 ns
   * - ``dci_ready`` in, ``dci_valid``, ``dci_data``, ``dci_last`` out
     - ``clk``
     - 50%
     - 649.5 ps
     - 625.0 ps
     - 5.0 ns
   * - ``s_axi_*`` in and out
     - ``axi_clk``
     - 45%
     - 1,169.1 ps
     - 1,125.0 ps
     - 4.5 ns
   * - ``rst_n``
     - ``clk``
     - 40%
     - 519.6 ps
     - 500.0 ps
     - 4.0 ns
   * - ``axi_rst_n``
     - ``axi_clk``
     - 40%
     - 1,039.2 ps
     - 1,000.0 ps
     - 4.0 ns
   * - ``scan_en``, ``scan_in`` and ``scan_out`` except chain 16
     - ``clk``
     - 40%
     - 519.6 ps
     - 500.0 ps
     - 4.0 ns
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``axi_clk``
     - 40%
     - 1,039.2 ps
     - 1,000.0 ps
     - 4.0 ns

``scan_en`` reaches both domains, and it is budgeted against ``clk`` because every
``axi_clk`` edge is a ``clk`` edge. The scan ports matter only in scan shift, and
``scan_en`` must be 0 in functional mode.

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``. Its supply pins are the M7
straps of its grid, 0.544 um wide, running north to south at a pitch of 3.6 um for each
net, with ``VDD`` and ``VSS`` 0.8 um apart.

.. list-table:: supply pins
   :header-rows: 1

   * - net
     - straps
     - x of the strap centres (um)
     - y (um)
   * - ``VDD``
     - 104
     - 4.424 + 3.6 k
     - 1.071 to 376.929 west of the notch, 1.071 to 188.928 below it
   * - ``VSS``
     - 104
     - 3.080 + 3.6 k
     - 1.071 to 376.929 west of the notch, 1.071 to 188.928 below it

The parent feeds the block where its M8 straps cross these straps. The block's grid
assumes M8 straps every 43.2 um for each net, ``VDD`` at y = 10.8 + 43.2 k and ``VSS`` at
y = 32.4 + 43.2 k. Every crossing with a strap of the same net is a feed point, which
gives 728 for ``VDD`` and 624 for ``VSS``. ``make top-feeds`` lists them from the placed
DEF, and the top's sign-off configuration holds the list as its power sources. The block
uses M1 to M7 inside the L, so the parent can cross it on M8 and above.

The block's power is the sign-off figure of the final netlist with extracted parasitics at
the typical corner, on the sustained workload at the signed-off period. Each SRAM counts
with the power of its typical Liberty view at the workload, and its budget is added to that:
2.0 mW for each of the 8 banks, 0.6 mW for each of the 20 path memories and 0.9 mW for each
of the 4 channel buffers, 31.6 mW in all. The top counts each partition copy with the total
power of the partition's own sign-off run of the same revision.

.. list-table:: power by class at the workload, release 1.2 (mW)
   :header-rows: 1

   * - class
     - partition, 770 MHz
     - partition, 800 MHz
     - block, 770 MHz
     - block, 800 MHz
   * - clock network
     - 0.95
     - 0.99
     - 1.38
     - 1.43
   * - sequential
     - 1.32
     - 1.38
     - 1.53
     - 1.59
   * - combinational
     - 1.07
     - 1.12
     - 0.65
     - 0.67
   * - standard cells, the three above
     - 3.35
     - 3.49
     - 3.56
     - 3.70
   * - leakage of the standard cells, included above
     - 0.01
     - 0.01
     - 0.01
     - 0.01
   * - SRAMs, Liberty
     - 25.67
     - 26.64
     - 17.64
     - 18.29
   * - SRAMs, budget
     - 3.90
     - 3.90
     - 16.00
     - 16.00
   * - partitions, four copies
     - n/a
     - n/a
     - 131.64
     - 136.12
   * - total
     - 32.91
     - 34.03
     - 168.85
     - 174.10
   * - standard cells, release 1.1
     - 3.38
     - 3.52
     - 3.61
     - 3.75

In the block columns the rows of standard cells and SRAMs are the top's own, and the four
partition copies stand in their own row. The figures are those of the clean sign-off run of
release 1.2 (run record "Clean sign-off run of release 1.2"), and the last row gives the
standard cells of release 1.1. The SRAMs' typical views give each path memory and channel
buffer about 4.3 mW at the workload and each bank about 2.2 mW, so the SRAMs and the
partitions make up 165.3 mW of the block's 168.8 mW at 770 MHz.

The block's static IR drop is at most 3% of each rail, counted from the feed points, and
the parent's drop to its M8 straps is outside it. The drops of the two levels add, so the
limit is shared between them. The drop is analysed at the power above, so each SRAM draws its
Liberty power and its budget there.

.. list-table:: static IR drop, worst rail
   :header-rows: 1

   * - level
     - share of the 3%
     - base, 770 MHz
     - B-stepping, 800 MHz
   * - top, feed points to the partitions' M6 pins and the top's own cells
     - 1.5%
     - 1.17%
     - 1.21%
   * - partition, its M6 pins (24 ``VDD`` and 24 ``VSS`` straps, 0.288 um at a pitch of
       5.4 um) to its cells
     - 1.5%
     - 1.02%
     - 1.05%

The figures are from the same run. A partition cell therefore sees about 2.3% of drop from
the feed points at 800 MHz. The grid does not change in the B-stepping.

Scan
----

The block has 20 scan chains on ``scan_in[19:0]`` and ``scan_out[19:0]``, shifted with
``scan_en`` at 1 and both clocks at 10 ns. Chain ``c`` runs from ``scan_in[c]`` through its
flip-flops to ``scan_out[c]``. No chain mixes clocks. The scan flip-flops pass their
inverted output along the chain, so a chain of odd length inverts its data.

.. list-table:: chains, from the scan chain reports of the base layouts
   :header-rows: 1

   * - chains
     - clock
     - length
     - inverts
     - first and last flip-flop
   * - 0, 4, 8, 12 (chain 0 of ``u_decoder0`` to ``u_decoder3``)
     - ``clk``
     - 1,257
     - yes
     - ``beat_data[32]`` to ``u_sorter.metric[22]``
   * - 1, 5, 9, 13 (chain 1 of each copy)
     - ``clk``
     - 1,257
     - yes
     - ``u_survivor.decided_bits[257]`` to ``beat_data[38]``
   * - 2, 6, 10, 14 (chain 2 of each copy)
     - ``clk``
     - 1,257
     - yes
     - ``u_survivor.decided_bits[691]`` to ``res_data_q[24]``
   * - 3, 7, 11, 15 (chain 3 of each copy)
     - ``clk``
     - 1,258
     - no
     - ``res_data_q[35]`` to ``u_survivor.decided_bits[591]``
   * - 16
     - ``axi_clk``
     - 473
     - yes
     - ``u_registers.write_word[3]`` to ``u_registers.u_slot.value[2]``
   * - 17
     - ``clk``
     - 1,466
     - no
     - ``u_ingest.write_data[24]`` to ``u_buffer.g_bank[7].read_data[33]``
   * - 18
     - ``clk``
     - 1,467
     - yes
     - ``u_buffer.g_bank[7].read_data[46]`` to ``u_search_control.stat_search_cycles[10]``
   * - 19
     - ``clk``
     - 1,467
     - yes
     - ``u_search_control.search_cycles[5]`` to ``u_candidate_slice3.main_data[38]``

The 20 chains hold 24,989 flip-flops, 5,029 in each partition copy and 4,873 of the top.
Within a level each chain is stitched by location in columns of alternating direction, and
the ports of a partition chain pass through the top by buffers alone. The scan shift
simulation of the routed netlists (``make scan-test-routed``) shifted 128 bits through
each chain and found these lengths and inversions. The B-stepping keeps the chains as they
are. The C-stepping stitches its three counter flip-flops ``u_search_control.search_number[0]``
to ``[2]`` into chain 19, between ``u_search_control.search_ss_config[58]`` and
``u_search_control.search_ss_config[86]``, so that chain has 1,470 flip-flops and does not
invert. Its other 19 chains are those of the B-stepping.

Running a search
----------------

#. Write the configuration: ``CORESET_GEOMETRY``, ``CORESET_MAPPING``, ``SLOT``,
   ``SCRAMBLING``, ``C_RNTI``, ``RNTI_PAIR0`` to ``RNTI_PAIR3``, and ``SS_CONFIG`` and
   ``SS_SIZES`` of each search space in use. ``CORESET_GEOMETRY`` must be written before
   the opener, because it is copied there.
#. Let the demapper send the opener (a beat with symbol code 15) and the symbols of the
   slot from symbol 0 on, each starting with a new beat. The block drops the symbols of
   the LTE control region itself. The Interface chapter, section LLR ingest, gives the
   edge at which the CORESET is complete and the cycles in which ``llr_ready`` is then
   low.
#. Write 1 to ``START`` in ``CONTROL``. The write may come before the CORESET's last
   beat. A response of SLVERR means that a search is running or the ``clk`` domain is in
   reset, and the write had no effect.
#. Poll ``STATUS`` until ``DONE`` is 1. DCIs arrive on ``dci_*`` during the search, and
   some may still be waiting on ``dci_ready`` when ``DONE`` is set.
#. Read ``STAT_CANDIDATES``, ``STAT_DCIS``, ``STAT_SEARCH_CYCLES`` and
   ``STAT_DECODE_MAX``.

Configuration written during a search applies to the next search, so the next slot's
registers can be written while a search runs. The beat layout, the register map and the
outcome of every request that meets another are given in the Interface chapter. The four
decoders sustain one candidate decode every 600 ``clk`` cycles.

Hand-off views
--------------

``make signoff`` builds every revision of both levels from a clean checkout and ends with
``make handoff``, which writes every view of each level and revision into
``build/handoff/REVISION/LEVEL/`` (``base``, ``b``, or ``c`` for the C-stepping top, whose
partition views are those in ``b``). The partition is built first, and the
top is built against the partition's views of the same revision and merges that
partition's GDS into its own. ASAP7 has one extraction rule set, so the three SPEF files of
a level hold the same parasitics.

.. list-table:: hand-off views of each level and revision
   :header-rows: 1

   * - view
     - how it is made
   * - GDS (``LEVEL.gds``)
     - the router's final stage, with the fake memories left empty; the top's has the
       partition GDS of its revision merged in
   * - netlist (``LEVEL.v``)
     - the routed database's netlist, scan chains stitched, the copies as instances at
       the top
   * - LEF (``LEVEL.lef``)
     - an abstract of the routed database with its occupied layers blocked, written in
       the slow corner's session
   * - Liberty (``LEVEL_slow.lib``, ``_fast``, ``_typical``)
     - one file a corner, each written in a session that loads that corner alone, with the
       routed database's extraction read into the timer and the constraints read without
       ``set_driving_cell``; the top's are written with the partitions as their views of
       the same corner
   * - SPEF (``LEVEL_SS.spef``, ``_TT``, ``_FF``)
     - the parasitics of the level's whole sign-off run
   * - SDC (``LEVEL_func.sdc``, ``LEVEL_scan_shift.sdc``)
     - the level's constraints read on the final database in that mode and written out
       again, so that port delays, case analysis and derates stand as values and no file
       of the sign-off command is sourced

A Liberty view is written one corner a session because with several corners loaded every
view took the slow corner's clock-to-output, which hides hold misses at the parent.
``set_driving_cell`` is left out because the timing model would count the driver of the
clock port into every arc. The extraction is read into the timer because without it the
model left the partition tree's wires out of its clock insertion, by about 50 ps at the
slow corner (run record "Clock at the partition boundary"). The B-stepping's LEF is written
from its own database and equals the base's in outline and pins.

List-8 derivative
-----------------

``pdcch_blind_decoder_l8`` is a second product with the function, ports, clocks, modes,
resets, port budgets and scan chains of ``pdcch_blind_decoder``, at a decoder list size of
8. Its four partition copies are ``polar_list_decoder_l8`` (104.76 x 172.26 um), each with
eight ``fakeregfile_64x64`` and one ``fakeregfile_128x64``, so the block holds 44 macros.
It is a 459 um square with its northeast quarter notched out, and keeps the base's pin
edges and the rule of no pins on the notch edges. Its hardened modules carry their own
names, so the views of both products can stand in one library. It is delivered in two
revisions, as the released block is.

.. list-table:: revisions of the list-8 derivative
   :header-rows: 1

   * - item
     - base (first stepping)
     - B-stepping
   * - ``clk`` and ``axi_clk`` periods
     - 1.299 ns and 2.598 ns
     - 1.250 ns and 2.500 ns
   * - port budgets
     - the released shares of these periods (see `Port budgets`_, base column)
     - the same shares (B-stepping column)
   * - SLVT share of cells
     - at most 35%
     - at most 35%
   * - partition layout
     - built from the derivative's RTL by ``make signoff-l8``
     - the base after one ECO round, 13 cells resized and 127 swapped in Vt (0.31%)
   * - top layout
     - built from the derivative's RTL by ``make signoff-l8``
     - the base unchanged (its round found nothing to do), with the B-stepping copies merged
       into its GDS
   * - hand-off views
     - ``build/handoff/base/polar_list_decoder_l8/`` and ``.../pdcch_blind_decoder_l8/``
     - ``build/handoff/b/polar_list_decoder_l8/`` and ``.../pdcch_blind_decoder_l8/``

The two revisions share the RTL, the function, the outlines, the pins, the macros, the power
grid and the clock trees, so their LEF abstracts and clock arrivals are the same. They
differ in the periods, the 140 cells of the partition's round, the partition's timing views
and the top's GDS. ``make signoff-l8`` builds both revisions of both levels from a clean
checkout, runs the sign-off command and the project's own checks on them, and writes the
same views as the released block for each. The top's Liberty views are written with the
derivative partition's views of the same corner and revision.

.. list-table:: mean clock arrival after the clock pin, list-8 derivative
   :header-rows: 1

   * - registers
     - SS (ps)
     - FF (ps)
   * - top, ``clk``
     - 448.5
     - 272.9
   * - top, ``axi_clk``
     - 460.4
     - 277.0
   * - ``u_decoder0`` to ``u_decoder3``
     - 421.6 to 445.6
     - 259.3 to 280.7

The larger L lengthens the clock insertion by about 36 ps at SS against the base, and the
port budgets count from these arrivals as they do in the base (run record "Clean sign-off
run of the list-8 derivative"). The B-stepping's arrivals are the same within 0.2 ps. The
derivative's power at the workload is 235.4 mW at the top, with each partition copy at
49.5 mW, and its static IR drop is 1.30% at the top and 1.03% in the partition. At 800 MHz
a partition copy draws 51.2 mW and its drop is 1.07%. These figures rest on the macros'
typical-only views and are estimates.

Estimates
---------

The 32 macros (8 ``fakeram_256x64``, 20 ``fakeregfile_64x64`` and 4
``fakeregfile_128x64``) have typical-only timing views and no GDS. Timing derates them by
10% at every corner, and DRC and LVS treat them as black boxes. Every figure that rests on
them is an estimate:

* the setup and hold slack of both levels and of the flat timing, because paths into and
  out of the macros are timed with their typical views
* the power of both levels (168.8 mW and 32.9 mW at 770 MHz, 174.1 mW and 34.0 mW at 800 MHz),
  in which each macro counts with its typical Liberty power and its budget added (see `Power`_)
* the static IR drop of both levels, which is analysed at that power

The pin positions, chain lengths and feed points do not depend on the macros' views.
