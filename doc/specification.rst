Specification
=============

``pdcch_blind_decoder`` finds the DCIs addressed to one handset among the PDCCH
candidates of an NR CORESET that shares its carrier with LTE. It stores the soft bits of
one CORESET as the PDCCH demapper delivers them and drops the symbols of the LTE control
region. It then extracts the candidates of up to four search spaces, decodes each one
with a polar successive-cancellation list decoder, and sends the DCIs whose CRC matches
one of the handset's RNTIs to the L1 control processor. The block is built on ASAP7 in two
levels. The top holds the units that see the whole CORESET, and four copies of the
hardened partition ``polar_list_decoder`` decode one candidate each.

What is seen at the ports and registers is given in the Interface chapter, and what is
computed for each candidate in the chapter Candidate processing and decoding. RTL freeze
has not been declared yet. Figures that are set again after the first synthesis are
marked as such.

Levels and units
----------------

.. list-table:: levels
   :header-rows: 1

   * - level
     - module
     - instances
     - planned cells
     - macros
   * - top
     - ``pdcch_blind_decoder``
     - 1
     - 16,000 of its own
     - 8 ``fakeram_256x64``
   * - partition
     - ``polar_list_decoder``
     - ``u_decoder0`` to ``u_decoder3``
     - 24,000 each
     - ``LIST_SIZE`` ``fakeregfile_64x64`` and 1 ``fakeregfile_128x64``

Each level has a sign-off configuration named after its module and locked
limits (``signoff/pdcch_blind_decoder.limits.toml`` and
``signoff/polar_list_decoder.limits.toml``). The block holds 8 + 4 (``LIST_SIZE`` + 1)
macros, which is 44 at the planned list size of 8.

.. list-table:: units of the top
   :header-rows: 1

   * - unit
     - clock
     - contents
   * - ``llr_ingest``
     - ``clk``
     - symbol checks against the copied geometry, LTE control region dropped, beats
       written to the CORESET buffer
   * - ``coreset_buffer``
     - ``clk``
     - eight ``sram_256x64`` banks, the CORESET and the extractor's scratch area
   * - ``candidate_extractor``
     - ``clk``
     - search-space hashing, REG-bundle mapping, descrambling, rate recovery,
       information set
   * - ``candidate_dispatcher``
     - ``clk``
     - candidates handed to free decoders, one register slice per partition
   * - ``result_queue``
     - ``clk``
     - results collected from the four decoders, flip-flop FIFO, DCI output
   * - ``axi_lite_registers``
     - ``axi_clk``
     - AXI4-Lite slave, configuration, start command

.. list-table:: units of the partition
   :header-rows: 1

   * - unit
     - instances
     - contents
   * - ``channel_llr_buffer``
     - 1
     - ``regfile_128x64``, two halves of 64 words, one candidate loading while the other
       decodes
   * - ``path_memory``
     - ``LIST_SIZE``
     - ``regfile_64x64``, internal LLRs and partial sums of one path
   * - ``processing_element``
     - 4 ``LIST_SIZE``
     - f or g on two LLRs
   * - ``decode_scheduler``
     - 1
     - successive-cancellation schedule, memory addresses
   * - ``path_metric_sorter``
     - 1
     - path metrics, rank selection of the survivors
   * - ``survivor_control``
     - 1
     - path pointers, flip-flop stages, partial sums, decided bits
   * - ``crc_checker``
     - ``LIST_SIZE``
     - running CRC-24C parity and failed mark of one path
   * - ``result_builder``
     - 1
     - RNTI match and result beats

The SRAMs and clock gates stand behind the wrappers ``sram_256x64``, ``regfile_64x64``,
``regfile_128x64`` and ``clock_gate``. The block has no synchronizers, because both clocks
come from one source (see `Clocks`_).

Data flow
---------

The top stores a CORESET and then searches it, never both at once. The extractor turns
each candidate into a mother code of up to 512 LLRs with their information-set flags, and
the dispatcher hands it to the first free decoder. Each decoder returns one result per
candidate, and the result queue sends the passing ones out as DCIs. All ports of both
levels except the scan ports are registered, and macro outputs are registered before
further logic.

Ingest
~~~~~~

``llr_ingest`` takes one beat per ``clk`` cycle into its port register. In the next cycle
it checks the beat's symbol code against the geometry that it copied at the last opener,
and either drops the beat or writes it to the next word of its symbol. Because each
symbol starts a new beat, symbol ``F + s`` of a CORESET of ``N_RB`` resource blocks
occupies words ``s W`` to ``s W + W - 1`` with ``W = ceil(1.8 N_RB)``. Word ``w`` is in
bank ``w mod 8`` at row ``floor(w / 8)``, so consecutive words go to consecutive banks.
After the last expected beat, ``llr_ready`` stays low until the search of that CORESET
ends. The opener and the rules for beats outside the CORESET are given in the Interface
chapter, section LLR ingest.

Extractor
~~~~~~~~~

``candidate_extractor`` walks the search spaces in the order given in the Interface
chapter. For each candidate it does the following steps, each pipelined and each taking
the registered outputs of the step before.

#. Hashing gives the first CCE. The UE-specific ``Y_n`` recursion modulo 65537 and the
   reduction modulo ``floor(N_CCE / L)`` are pipelined. The slot number that the
   recursion needs is part of the configuration.
#. The CCEs are mapped to REG bundles through the CORESET's interleaver, which gives the
   set of resource blocks that the candidate covers in each CORESET symbol.
#. The candidate's ``E = 108 L`` LLRs are read symbol by symbol, and within a symbol in
   ascending resource block order over all the candidate's resource blocks
   (TS 38.211, section 7.3.2.5). Reading them in CCE or REG order would give the wrong bit
   order.
#. Each LLR is descrambled with the Gold sequence of its search space.
#. Rate recovery adds each LLR into the accumulator of its mother code position.
   Repetition adds the last contribution to a position only near the end of ``E``, so the
   accumulators are kept in the scratch area of the buffer. It holds two candidates, and
   one is read out to the dispatcher while the next accumulates.
#. The information set of a (``K``, ``E``) pair is found by a scan of the polar
   reliability sequence the first time that the pair occurs in a search, and is kept in
   the scratch area for the rest of the search.

The extractor must deliver one 512-bit candidate every 600 cycles or faster.

Dispatcher and result queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``candidate_dispatcher`` hands each candidate to the first free decoder in round-robin
order, as three header beats and ``N / 8`` LLR beats (Interface chapter, section Partition
ports). The top has one register slice per partition, placed next to that partition's
candidate pins.

``result_queue`` sits beside the dispatcher. It takes results from the four decoders in
round-robin order through a register slice next to each partition's result pins, counts
them for the ``STAT_*`` registers and keeps the passing ones in a flip-flop FIFO. Failed
results are counted and dropped. The path from the queue to the DCI pins on the south edge
is registered once more. DCIs leave in the order in which their decoders finished, and the
header carries the candidate's tag.

Registers
~~~~~~~~~

``axi_lite_registers`` runs on ``axi_clk`` and holds the CORESET and search-space
configuration, the RNTIs and scrambling identity, the slot number, the start command and
the read path of the status registers. The ``clk`` domain copies all configuration
registers when it accepts a start, and ``llr_ingest`` copies ``CORESET_GEOMETRY`` at each
opener, so a search depends on the registers only at those two moments.

Decoder partition
~~~~~~~~~~~~~~~~~

A candidate's header fields go into registers and its LLR beats into the free half of
``channel_llr_buffer``, one word a beat. LLRs are 7 bits wide and saturating, both in the
channel buffer and inside the decoder.

``decode_scheduler`` walks the successive-cancellation tree. Each path has four processing
elements, which compute four f or four g operations per cycle. Stages of 8 LLRs or more are
read from and written to the path's ``path_memory``, and the stages of 4, 2 and 1 LLRs are
flip-flops. A frozen bit only adds its cost to the path metrics.

An information or CRC bit goes through the survivor loop, which takes two cycles.

#. ``path_metric_sorter`` updates the metrics of the 2 ``LIST_SIZE`` children and
   compares all pairs at once (120 pairs at a list size of 8).
#. It counts the wins of each child and keeps the children of rank below ``LIST_SIZE``,
   ties going to the lower index. ``survivor_control`` then updates the path pointers,
   the flip-flop stages, the partial sums and the decided bits.

The select of the second cycle is registered before it fans out. A survivor takes over its
parent's stored LLRs through the path pointers, which select the path memory that each
path reads, so the select reaches the partial sums of all paths and the addresses of all
path memories. The sorter has no multi-level sorting network, because seven or more
compare-exchange levels do not fit in two cycles at 1.250 ns.

Each ``crc_checker`` keeps the running parity of its path and marks a child failed when a
decided bit among the first 8 CRC bits disagrees with it. A marked path stays in the list,
and decoding stops early when every path is marked. At the end ``result_builder`` takes, in
metric order, the first unmarked path whose last 16 CRC bits differ from their computed
parity by one of the candidate's RNTIs. These 16 bits come last in the interleaved order
for all ``K``, so one decode serves all the RNTIs of the candidate. The result leaves
through the port register of ``res_*``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - base period
     - B-stepping period
     - registers
   * - ``clk``
     - ``clk``
     - 1.299 ns
     - 1.250 ns
     - all except the AXI4-Lite slave
   * - ``axi_clk``
     - ``axi_clk``
     - 2.598 ns
     - 2.500 ns
     - AXI4-Lite slave and configuration registers

The SoC's clock controller divides ``clk`` by two to make ``axi_clk``, so every rising
edge of ``axi_clk`` coincides with a rising edge of ``clk``. The constraints describe
``axi_clk`` as a clock on the ``axi_clk`` port with twice the period and the same
edges, and the two clocks are timed together. A path between them is then an ordinary
single-cycle path of ``clk``, and the AXI4-Lite ports are constrained against ``axi_clk``
itself. There are no asynchronous inputs and no synchronizers.

The integrator must keep the skew between the ``clk`` and ``axi_clk`` ports within 20 ps
either way. Timing applies it as a source latency on ``axi_clk`` of -20 ps early and
+20 ps late, so both setup and hold of the crossing paths see it.

Each clock has a separate tree. The top's ``clk`` tree reaches the top's registers, the
banks and the ``clk`` pins of the four partitions, and is balanced with the partitions'
insertion delay taken into account. The skew between the two trees at the crossing
registers is balanced by the clock script and checked by a skew report of the project.
Timing flat across the hierarchy covers the paths between the top's slices and the
partitions' port registers.

Resets
------

``rst_n`` resets the ``clk`` domain and ``axi_rst_n`` the ``axi_clk`` domain. Both are
active low and synchronous to their own clock, because the scan flip-flops of ASAP7 have
no asynchronous reset. Each is registered once at the top before it fans out, and
``rst_n`` is registered again inside each partition, which therefore enters and leaves
reset one ``clk`` cycle after the top's ``clk`` domain.

A domain is in reset in every cycle in which its registered reset is asserted. The design
follows from that rule.

* Each handshake output of a port is the AND of its flip-flop and the inverted registered
  reset, so no transfer completes at an edge at which the logic behind the port resets.
  This holds for ``llr_ready``, ``dci_valid``, ``s_axi_awready``, ``s_axi_wready``,
  ``s_axi_bvalid``, ``s_axi_arready``, ``s_axi_rvalid`` and the partitions' ``cand_ready``
  and ``res_valid``.
* The ``clock_gate`` wrapper opens its gate while its domain is in reset, so every
  register with a reset value takes it within the minimum reset length, however its enable
  was left.
* Commands from ``axi_clk`` to ``clk`` (the start) are toggles, and events from ``clk``
  to ``axi_clk`` (the end of a search) are toggles that the ``axi_clk`` side
  acknowledges. Each sending toggle resets to 0. While either domain's registered reset
  is asserted, each receiver loads the sender's toggle without acting on it. A reset of
  one side alone therefore never creates or repeats a command or an event.
* While the ``clk`` domain is in reset, a start is answered with SLVERR and has no
  effect, and its status registers read as their reset values.

A reset of the ``clk`` domain alone clears the ingest, the stored CORESET, the extractor,
the dispatcher, the result queue and the four partitions, and leaves the configuration
registers as they are. A reset of the ``axi_clk`` domain alone returns the configuration
registers to their reset values and abandons an AXI4-Lite transaction in progress. The
``clk`` domain goes on with the search and the CORESET that it is working on, because it
works from the copies taken at the start and at the opener. What each case shows at the
ports is given in the Interface chapter, section Clocks and resets.

The minimum lengths of 8 ``clk`` cycles for ``rst_n`` and 4 ``axi_clk`` cycles for
``axi_rst_n`` cover the reset pipelines and one full handshake between the clocks. The
table adds the steps one after the other, which is the worst case.

.. list-table::
   :header-rows: 1

   * - step
     - ``rst_n`` (``clk`` cycles)
     - ``axi_rst_n`` (``axi_clk`` cycles)
   * - reset registered at the top
     - 1
     - 1
   * - reset registered in each partition
     - 1
     - 0
   * - first edge in reset, registers take their reset values
     - 1
     - 1
   * - one toggle crossing and its acknowledgement (two ``axi_clk`` cycles)
     - 4
     - 2
   * - total
     - 7
     - 4
   * - minimum length
     - 8
     - 4

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``axi_clk``
     - ``scan_en``
     - port budget outside the block
   * - ``func``
     - 1.299 ns (1.250 ns)
     - 2.598 ns (2.500 ns)
     - 0
     - per interface, see `Timing targets`_
   * - ``scan_shift``
     - 10 ns
     - 10 ns
     - 1
     - 40%

The design is fully scanned. All flip-flops become ``SDFH`` scan flip-flops after
synthesis, and the clock gates are ICG cells behind ``clock_gate`` with their test enable
on ``scan_en``. No chain mixes clocks.

.. list-table:: scan chains
   :header-rows: 1

   * - level
     - chains
     - contents
   * - partition
     - 0 to 3
     - the partition's flip-flops, all on ``clk``
   * - top
     - 0 to 15
     - chain ``c`` of ``u_decoder{d}`` as chain ``4 d + c``, wired to top ports
   * - top
     - 16
     - the ``axi_clk`` registers
   * - top
     - 17 to 19
     - the top's ``clk`` registers

The scan ports stand in the RTL of both levels with their outputs tied low until
stitching. They are the only unregistered ports, because a registered ``scan_en`` would be
shifted through its own flip-flop. Equivalence compares the levels in ``func`` with
``scan_en`` held at 0 and the scan outputs left out, since the stitched netlist drives
outputs that the RTL ties low.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - size (um)
     - count
     - power budget
   * - CORESET buffer bank
     - ``fakeram_256x64``, single port
     - 16.72 x 42.0
     - 8 at the top
     - 2.0 mW each
   * - path memory
     - ``fakeregfile_64x64``, two port
     - 8.36 x 28.0
     - ``LIST_SIZE`` a partition (32)
     - 0.6 mW each
   * - channel LLR buffer
     - ``fakeregfile_128x64``, two port
     - 8.36 x 33.6
     - 1 a partition (4)
     - 0.9 mW each

The 44 macros have typical-only timing views. Sign-off derates them by 10%, and timing
or power figures that rest on them are estimates. Their signal pins are on the
left edge on M4 and their supply pins are M4 stripes. The kit's fakeregfile models have
the wrong ports, so the project writes its models of both regfiles. The macros have no
GDS, so DRC and LVS treat them as black boxes and the GDS merge allows their cells to be
empty.

CORESET buffer
~~~~~~~~~~~~~~

The buffer has 2,048 words. The largest CORESET (275 resource blocks over 3 symbols)
takes 3 x 495 = 1,485 words, and the scratch area starts at word 1,488, the first word of
bank 0 above it (row 186). It has 560 words.

.. list-table:: buffer words
   :header-rows: 1

   * - words
     - contents
   * - 0 to ``S W - 1``
     - CORESET beats, symbol ``F + s`` at ``s W`` to ``s W + W - 1``
   * - 1,488 to 1,615
     - rate-recovery accumulators, two candidates of 64 words
   * - 1,616 to 2,047
     - information-set cache, 432 words

.. list-table:: CORESET word
   :header-rows: 1

   * - bits
     - field
   * - ``6 j + 5`` to ``6 j``
     - LLR ``j`` of the beat (``j`` = 0 to 9), two's complement
   * - 63 to 60
     - the beat's symbol code, not read by the extractor

.. list-table:: accumulator word
   :header-rows: 1

   * - bits
     - field
   * - ``8 i + 7`` to ``8 i``
     - accumulator of mother code position ``8 w + i`` for word ``w`` of the candidate,
       two's complement from -127 to 127

.. list-table:: information-set cache word
   :header-rows: 1

   * - bits
     - field
   * - ``i``
     - 1 when position ``64 w + i`` is in the information set, for word ``w`` of an entry

A cache entry has ``N / 64`` words. ``N`` is 128, 256 and 512 for aggregation levels 1, 2
and 4 or more, so one payload size takes 2 + 4 + 8 + 8 + 8 = 30 words over the five
levels, and the eight sizes that four search spaces can configure take 240 of the 432
words.

Channel LLR buffer
~~~~~~~~~~~~~~~~~~

Half ``h`` holds a candidate in words ``64 h`` to ``64 h + 63``, with word ``64 h + b``
holding positions ``8 b`` to ``8 b + 7``. The flag bits carry the information set, so it
needs no flip-flops.

.. list-table:: channel LLR buffer word
   :header-rows: 1

   * - bits
     - field
   * - ``7 i + 6`` to ``7 i``
     - LLR of position ``8 b + i``, two's complement from -63 to 63
   * - ``56 + i``
     - 1 when position ``8 b + i`` is in the information set

Path memory
~~~~~~~~~~~

A path memory holds the internal LLRs of its path for the stages of 8 LLRs or more, with
the partial sums of the same positions in the flag bits. These stages hold
256 + 128 + 64 + 32 + 16 + 8 = 504 LLRs, which is 63 words or 4,032 bits. The stage of
``M`` LLRs starts at word ``64 - M / 4``, and word 63 is unused.

.. list-table:: path memory word
   :header-rows: 1

   * - bits
     - field
   * - ``7 i + 6`` to ``7 i``
     - LLR ``8 k + i`` of the stage, for word ``k`` of the stage
   * - ``56 + i``
     - partial sum of the same position

Throughput
----------

One decoder finishes a candidate of ``N`` = 512 and ``K`` up to 164 in at most 2,400
cycles, counted as in the result header. It loads the next candidate while it decodes,
so the four decoders sustain one candidate every 600 cycles.

.. list-table:: cycle budget, N = 512, K up to 164
   :header-rows: 1

   * - part
     - cycles
   * - f and g operations, 4 per path per cycle
     - 1,664
   * - survivor loop, 2 per information or CRC bit
     - 328
   * - memory read latency at stage changes, control
     - 300 at most
   * - RNTI match and result assembly
     - 100 at most
   * - total, against the limit of 2,400
     - 2,392 at most

A node of ``2 M`` LLRs takes ``ceil(M / 4)`` cycles for its f operations and as many for
its g operations, and a code of 512 has ``512 / (2 M)`` such nodes. Each of the seven
stages with ``M`` of 4 or more therefore takes 128 cycles, and the stages with ``M`` = 2
and ``M`` = 1 take 256 and 512, which gives 1,664. The survivor loop adds two cycles for
each of the 164 information and CRC bits. None of these counts depends on ``LIST_SIZE``.

Floorplan
---------

Utilization is the area of standard cells and taps, fill and decap excluded, plus
macros, over the core area. At the top the partitions count as macros and the core is the
L itself. A script of the project measures it, because the sign-off figure uses the
bounding box. The sizes below are set again from the first synthesis, and the outline
enters the limits as a die-area goal at RTL freeze.

.. list-table:: sizes
   :header-rows: 1

   * - item
     - area (um2)
   * - partition cells after scan, tree and repair (estimate)
     - 3,700
   * - of which flip-flops of the small stages, decided bits, CRC state, metrics and
       pipelines
     - about 1,300
   * - partition macros, 8 x 8.36 x 28.0 + 8.36 x 33.6
     - 2,154
   * - partition core needed at 52%
     - 11,260
   * - partition as drawn, 86.4 x 130 um (52.1%)
     - 11,232
   * - top cells (estimate)
     - 2,500
   * - top banks, 8 x 16.72 x 42.0
     - 5,618
   * - L needed at 52%, partitions counted at 11,300
     - about 102,500
   * - L as drawn, 370 x 370 um less the 185 x 185 um notch
     - 102,675

With the partitions counted as drawn, the top's utilization is 51.7%.

The L's bounding box is 370 x 370 um, with its northeast 185 x 185 um notched out for the
LDPC decoder's input buffers, which belong to a neighbouring block.

.. list-table:: regions (um, origin at the southwest corner)
   :header-rows: 1

   * - region
     - contents
   * - corner quadrant, x 0 to 185, y 0 to 185
     - ingest next to the west edge, the eight banks in two columns beside it, the
       extractor east of them, the dispatcher and result queue at the quadrant's
       northeast corner, the AXI4-Lite registers along the south edge
   * - west arm, x 0 to 185, y 185 to 370
     - ``u_decoder0`` and ``u_decoder1`` side by side in R0, pins on their south edges
       facing the dispatcher
   * - south arm, x 185 to 370, y 0 to 185
     - ``u_decoder2`` and ``u_decoder3`` side by side in MX, pins on their north edges,
       below a routing strip that leads west to the dispatcher

Two partitions and the 12 um channel between them take 2 x 86.4 + 12 = 184.8 um of an
arm's 185 um, so the partitions stand against the outer edge and the notch edge of their
arm. Channels between partitions are at most 12 um wide, and the top crosses a partition
only on M7. The partitions' height of 130 um leaves 55 um of each arm, which in the south
arm is the routing strip.

The dispatcher and the result queue sit where the two arms meet. The pins of
``u_decoder1`` and ``u_decoder2`` lie within about 60 um of them, those of ``u_decoder0``
about 140 um away and those of ``u_decoder3`` up to 240 um away along the strip, so
``u_decoder3`` sets the top's longest wires. Its candidate and result slices stand beside
its pins.

The eight banks take two columns of 4 x 42.0 = 168 um in height and 2 x 16.72 = 33.4 um in
width, inside the quadrant's 185 um.

.. list-table:: pins of the top
   :header-rows: 1

   * - edge
     - span (um)
     - ports
     - count
   * - west
     - y 20 to 165
     - ``llr_*``
     - 66
   * - south
     - x 10 to 175
     - ``dci_*``, ``s_axi_*``, clocks, resets, scan
     - 218
   * - notch edges and the other edges
     - none
     - none
     - 0

Inside a partition the path memories stand in two columns of four along its east and
west edges, 4 x 28.0 = 112 um of its 130 um height, mirrored so that their pins face the
centre. The sorter and survivor control sit between the columns, and the channel LLR
buffer sits beside the pins. The survivor select reaches all the paths from the centre.
All 145 partition pins are on its south edge, 86.4 um long.

Power grid and layers
~~~~~~~~~~~~~~~~~~~~~

Partitions route and carry supply on M1 to M6, and the top on M1 to M7. The partition's
grid is M1 and M2 rails, M5 straps, which also run over the macros and reach their M4
supply stripes, and M6 straps, which are its supply pins. The top adds M7 straps over the
whole L. They land on the partitions' M6 pins and are the top's supply pins. The parent
feeds the top where its M8 straps cross the M7 straps. The M7 pitch, and with it the feed
points, is fixed when the grid is sized.

Static IR drop is limited to 3% per rail, split as 1.5% at the top and 1.5% in the
partition, because the drops of the two levels add. At the top each partition instance
counts with the power of the partition's own sign-off run, which is the default for a
hardened block. The floorplan, pins, macros and grid stay as they are through the
B-stepping, so the M7 grid is sized with that power at 800 MHz before the base database is
frozen. IR figures that use the macro power budgets are estimates.

Timing targets
--------------

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV on cells and
nets and 10% on the macros.

.. list-table::
   :header-rows: 1

   * - target
     - base
     - B-stepping
   * - ``clk`` period
     - 1.299 ns (770 MHz)
     - 1.250 ns (800 MHz)
   * - ``axi_clk`` period
     - 2.598 ns
     - 2.500 ns
   * - uncertainty, setup and hold
     - 35 ps and 8 ps
     - 35 ps and 8 ps
   * - skew between the ``clk`` and ``axi_clk`` ports
     - 20 ps either way
     - 20 ps either way
   * - SLVT share of cells, limit 35%
     - 25% at most
     - 35% at most

.. list-table:: port budgets outside the block, as a share of the port's clock period
   :header-rows: 1

   * - ports
     - share
     - base
     - B-stepping
   * - ``llr_*`` input
     - 40% of ``clk``
     - 520 ps
     - 500 ps
   * - ``dci_*`` input and output
     - 50% of ``clk``
     - 650 ps
     - 625 ps
   * - ``s_axi_*`` input and output
     - 45% of ``axi_clk``
     - 1,169 ps
     - 1,125 ps
   * - ``rst_n``
     - 40% of ``clk``
     - 520 ps
     - 500 ps
   * - ``axi_rst_n``
     - 40% of ``axi_clk``
     - 1,039 ps
     - 1,000 ps
   * - scan ports in ``scan_shift``
     - 40% of 10 ns
     - 4 ns
     - 4 ns
   * - partition ports, top side
     - 60% of ``clk``
     - 779 ps
     - 750 ps
   * - partition ports, partition side
     - 40% of ``clk``
     - 520 ps
     - 500 ps

The 60% and 40% split of a partition port's period is the first split. The partition's
sign-off configuration states the split that it signs off with.

The long paths are known in advance. The survivor loop is split over its two cycles as
described under Decoder partition, and its select is registered before it fans out. The
extractor's hash arithmetic, rate-recovery accumulation and reliability-sequence scan are
pipelined. The SLVT limit of the base is kept at 25% to leave room for the B-stepping.
Paths through a macro are timed with its typical-only view, so their slack is an
estimate.

B-stepping
----------

The first stepping ships at 770 MHz and the B-stepping runs the block at 800 MHz. Both
revisions are delivered. After netlist freeze the signed-off routed databases of both
levels go from 1.299 ns to 1.250 ns by timing-ECO rounds of sizing, Vt swaps and
buffering.

* The logic does not change, and each round is proved equivalent to the frozen netlist.
* Floorplan, pins, macros and power grid stay as they are.
* At most 6% of each level's cells, counted against the base database, are added,
  resized, swapped or moved. At the planned cell counts this is 1,440 cells in a
  partition and 960 at the top.
* Each round records its WNS and its count of touched cells.

The touch limit binds before the SLVT limit. A partition that leaves the base at 25% SLVT
can swap at most 1,440 of its 24,000 cells, which is 6 points and brings it to 31%.

List size
---------

The list size is the parameter ``LIST_SIZE`` of ``polar_list_decoder``, planned at 8 and
allowed from 4 to 8. It is set once, after the first synthesis, to the value whose cell
count lies nearest 24,000 per partition. Cycle counts do not depend on it. Each path has a
separate path memory, so a smaller list size also removes macros (28 at a list size of
4), and the partition's size is then set again.
