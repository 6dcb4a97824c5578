Integration
===========

``pdcch_blind_decoder`` is delivered as an L-shaped hard block, a 372.6 um square with
its northeast 186.3 x 186.3 um notched out. It takes LLRs from the PDCCH demapper on its
west edge, and talks to the L1 control processor through the DCI stream and the
AXI4-Lite slave on its south edge. Two revisions are delivered, the first stepping at
770 MHz and the B-stepping at 800 MHz, with the same outline, pins and power grid.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - first stepping
     - B-stepping
     - scan shift
   * - ``clk``
     - 1.299 ns
     - 1.250 ns
     - 10 ns
   * - ``axi_clk``
     - 2.598 ns
     - 2.500 ns
     - 10 ns

``axi_clk`` must be ``clk`` divided by two in the SoC's clock controller, with its rising
edges on rising edges of ``clk``. The block times the paths between the two clocks as
single-cycle paths of ``clk`` and has no synchronizers, so the two clocks must not come
from different sources. The skew between the ``clk`` and ``axi_clk`` ports must stay
within 20 ps, either way, at every corner. In scan shift the tester drives both clocks.

Resets
------

Both resets are active low and synchronous to their own clock, so the clocks must run
while a reset is asserted. ``rst_n`` must be held low for at least 8 ``clk`` cycles and
``axi_rst_n`` for at least 4 ``axi_clk`` cycles. At power-up both are asserted with both
clocks running, and they can be released in either order. No initialization is needed
after release, and an AXI4-Lite access or an LLR beat may come in the first cycle after a
reset ends.

Either reset can also be asserted alone at any time.

* After ``rst_n`` alone, the configuration is kept. The stored CORESET is gone, so the
  demapper must send a new opener and the CORESET, and software must start the search
  again. A DCI that was being sent may be cut off without ``dci_last``.
* After ``axi_rst_n`` alone, the configuration registers hold their reset values and must
  be written again. A search that was running finishes and its DCIs are sent.

The full rules are in the Interface chapter, section Clocks and resets.

LLR ingest
----------

The demapper sends 64-bit beats on ``llr_valid``, ``llr_ready`` and ``llr_data``. A beat
holds ten 6-bit LLRs in bits 59 to 0 and a symbol code in bits 63 to 60. Each CORESET
begins with an opener, a beat with symbol code 15, at which the block copies
``CORESET_GEOMETRY``. The demapper then sends the symbols of the slot from symbol 0 on,
each starting with a new beat and its last beat padded. The block drops the symbols of
the LTE control region itself, so the demapper does not have to. Once the last expected
beat has arrived, ``llr_ready`` stays low until the search of that CORESET ends, and the
next CORESET waits. The beat layout and the order of the LLRs within a symbol are given
in the Interface chapter, section LLR ingest.

Running a search
----------------

#. Write the configuration: ``CORESET_GEOMETRY``, ``CORESET_MAPPING``, ``SLOT``,
   ``SCRAMBLING``, ``C_RNTI``, ``RNTI_PAIR0`` to ``RNTI_PAIR3``, and ``SS_CONFIG`` and
   ``SS_SIZES`` of each search space in use. ``CORESET_GEOMETRY`` must be written before
   the opener, because it is copied there.
#. Let the demapper send the opener and the CORESET.
#. Write 1 to ``START`` in ``CONTROL``. The write may come before the CORESET's last
   beat. A response of SLVERR means that a search is running or the ``clk`` domain is in
   reset, and the write had no effect.
#. Poll ``STATUS`` until ``DONE`` is 1. ``DONE`` is cleared by the accepted ``START``
   and set when the search ends. DCIs arrive on ``dci_*`` during the search, and some may
   still be waiting on ``dci_ready`` when ``DONE`` is set.
#. Read ``STAT_CANDIDATES``, ``STAT_DCIS``, ``STAT_SEARCH_CYCLES`` and
   ``STAT_DECODE_MAX``.

Configuration written during a search applies to the next search, so the next slot's
registers can be written while a search runs. The four decoders sustain one candidate
decode every 600 ``clk`` cycles.

Power
-----

The block has one supply and one ground. Its supply pins are M7 straps over the whole L,
0.544 um wide at a pitch of 3.6 um for each net, with VDD and VSS 0.8 um apart. The
parent feeds them where its M8 straps cross them. The block's grid assumes M8 straps
every 43.2 um for each net, with VDD and VSS 21.6 um apart (VDD at y = 10.8 + 43.2 k and
VSS at y = 32.4 + 43.2 k from the block's south edge). Fed there, the block's static drop
is 1.12% on VDD and 1.13% on VSS at the top, with each partition's own drop of 1.10% on
top of it inside the partition. The grid does not change between the two revisions.

The block's static IR drop is at most 3% of each rail, counted from its M7 pins, and the
parent's drop to those pins is outside it. The block uses M1 to M7 inside the L, so the
parent can cross it on M8 and above. The SRAMs are budgeted at 2.0 mW for each of the 8
banks, 0.6 mW for each of the 20 path memories and 0.9 mW for each of the 4 channel
buffers, 31.6 mW in all. These budgets rest on typical-only SRAM views and are estimates.

Pins and outline
----------------

.. list-table::
   :header-rows: 1

   * - edge
     - span (um, origin at the southwest corner)
     - ports
   * - west
     - y 20 to 165
     - ``llr_valid``, ``llr_ready``, ``llr_data[63:0]``
   * - south
     - x 10 to 175
     - ``clk``, ``rst_n``, ``axi_clk``, ``axi_rst_n``, ``dci_*``, ``s_axi_*``,
       ``scan_en``, ``scan_in[19:0]``, ``scan_out[19:0]``

No pin is on the notch edges or on the other edges of the L. The notch belongs to the
input buffers of the LDPC decoder, and the block has nothing in it.

Port budgets outside the block are 40% of the ``clk`` period on the LLR ingest inputs,
50% on the DCI output, 45% of the ``axi_clk`` period on the AXI4-Lite ports and 40% of
their clock's period on the resets. In scan shift every port has 40% of 10 ns.

Scan
----

The block has 20 scan chains on ``scan_in[19:0]`` and ``scan_out[19:0]``, shifted with
``scan_en`` at 1 and both clocks at 10 ns. Chain ``4 d + c`` is chain ``c`` of
``u_decoder{d}``, chain 16 holds the ``axi_clk`` registers and chains 17 to 19 the top's
``clk`` registers, so no chain mixes clocks. The scan flip-flops have an inverting
output, and the scan chain report of the layout gives the length and the inversion of
each chain. ``scan_en`` must be 0 in functional mode.
