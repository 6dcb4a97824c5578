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
computed for each candidate in the chapter Candidate processing and decoding. This
chapter describes the design as built. The list size and both outlines were set from the
first synthesis and the trial placement (run records "List size from the first synthesis"
and "Trial placement of both levels").

RTL freeze is declared at commit 0145e60 ("Write the partial-sum groups with constant part
selects"), after both levels were routed and signed off at the base period. A later change
of the RTL needs a reason from a report, a review finding or a failing test, and the
B-stepping changes no logic.

The base routed databases of both levels are built by the RTL, constraints and flow scripts
of commit 118455c ("Leave out the repair at the top's global routing, ..."), which repairs
hold once on the extracted routes (run record "Clock and hold repair of release 1.2") on the
outlines that commit b1cf746 sized from the routed databases (run record "Routed
utilization at both levels"). They stay as they are, so that ``make`` rebuilds the same
base, and the B-stepping is a stage on them. Release 1.1 still builds from commit b1cf746
and release 1.0 from commit f67539d, with the first outlines.

Levels and units
----------------

.. list-table:: levels
   :header-rows: 1

   * - level
     - module
     - instances
     - planned cells
     - cells after synthesis
     - macros
   * - top
     - ``pdcch_blind_decoder``
     - 1
     - 16,000 of its own
     - 16,642 of its own
     - 8 ``fakeram_256x64``
   * - partition
     - ``polar_list_decoder``
     - ``u_decoder0`` to ``u_decoder3``
     - 24,000 each
     - 24,274 each
     - 5 ``fakeregfile_64x64`` and 1 ``fakeregfile_128x64``

Each level has a sign-off configuration named after its module and locked
limits (``signoff/pdcch_blind_decoder.limits.toml`` and
``signoff/polar_list_decoder.limits.toml``). ``LIST_SIZE`` is 5, and each path has its own
path memory, so the block holds 8 + 4 x (5 + 1) = 32 macros.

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
     - eight ``sram_256x64`` banks, the CORESET and the extractor's scratch words
   * - ``search_control``
     - ``clk``
     - start command, configuration copy, search sequence, status counters
   * - ``candidate_extractor``
     - ``clk``
     - search-space hashing, REG-bundle mapping, descrambling, rate recovery,
       information set, candidate beats
   * - ``candidate_dispatcher``
     - ``clk``
     - candidates handed to free decoders, one register slice per partition
   * - ``result_queue``
     - ``clk``
     - results collected from the four decoders, flip-flop FIFO, DCI output
   * - ``axi_lite_registers``
     - ``axi_clk``
     - AXI4-Lite slave, configuration, ``START`` and ``DONE``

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
     - ``regfile_64x64``, internal LLRs of one path for nodes of 8 LLRs or more
   * - ``processing_element``
     - 4 ``LIST_SIZE``
     - f or g on two LLRs
   * - ``decode_scheduler``
     - 1
     - successive-cancellation schedule, memory addresses, CRC bit order
   * - ``path_metric_sorter``
     - 1
     - path metrics, rank selection of the survivors, select registers
   * - ``survivor_control``
     - 1
     - stage pointers, memory crossbar, flip-flop stages, forwarding buffers, partial
       sums, decided bits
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

``llr_ingest`` takes one beat per ``clk`` cycle. It checks a beat's symbol code, in the
cycle in which the beat is offered, against the geometry that it copied at the last
opener, and at the edge that accepts the beat it either drops the beat or registers it
with the next word of its symbol, which the buffer writes at the next edge. Because each
symbol starts a new beat, symbol ``F + s`` of a CORESET of ``N_RB`` resource blocks
occupies words ``s W`` to ``s W + W - 1`` with ``W = ceil(1.8 N_RB)``. Word ``w`` is in
bank ``w mod 8`` at row ``floor(w / 8)``, so consecutive words go to consecutive banks.
The opener, the rules for beats outside the CORESET, the edge at which the CORESET is
complete and the cycles in which ``llr_ready`` is then low are given in the Interface
chapter, section LLR ingest.

Extractor
~~~~~~~~~

``candidate_extractor`` walks the search spaces in the order given in the Interface
chapter and produces one candidate at a time. Its units are these.

.. list-table:: units of the extractor
   :header-rows: 1

   * - unit
     - contents
   * - ``candidate_sequencer``
     - walk of search spaces, aggregation levels, candidates and payload sizes, with one
       ``sequential_divider`` for every division, and the scrambling states
   * - ``search_space_hash``
     - UE-specific ``Y`` of the slot
   * - ``mother_code_parameters``
     - ``N``, repetition, punctured and shortened counts of a candidate
   * - ``bundle_walker``
     - REG-bundle mapping, the candidate's resource block spans in each symbol
   * - ``coreset_reader``
     - CORESET words fetched and packed into groups of four resource elements
   * - ``rate_recovery``
     - descrambling with ``gold_sequence``, accumulation into the scratch words
   * - ``information_set``
     - information set from ``reliability_rom`` and ``subblock_position``
   * - ``subblock_deinterleaver``
     - accumulators read in mother code order, punctured and shortened values, limit to
       -63 and 63, information flags, candidate beats written to a beat slot
   * - ``candidate_streamer``
     - header beats and LLR beats of a full beat slot sent to the dispatcher
   * - ``bank_arbiter``
     - fixed-priority access of these units to the eight banks

At the start of a search the sequencer runs the divisions that depend only on the
CORESET, and ``search_space_hash`` computes ``Y`` for the slot. The hash multiplies by
``A_p`` one bit per step and reduces modulo 65537 in the next cycle, so each slot of the
recursion takes 32 cycles. Then, for each candidate, these steps run.

#. The first CCE comes from ``Y`` and divisions by the restoring divider, one quotient bit
   a cycle.
#. The CCEs are mapped to REG bundles through the CORESET's interleaver, which gives the
   set of resource blocks that the candidate covers in each CORESET symbol.
#. The candidate's ``E = 108 L`` LLRs are read symbol by symbol, and within a symbol in
   ascending resource block order over all the candidate's resource blocks
   (TS 38.211, section 7.3.2.5). Reading them in CCE or REG order would give the wrong bit
   order.
#. Each LLR is descrambled with the Gold sequence of its search space.
#. Rate recovery adds each LLR into the accumulator of its position in the circular
   buffer. Repetition adds the last contribution to a position only near the end of
   ``E``, so the accumulators are kept in the buffer's scratch words.
#. While the LLRs are read, ``information_set`` finds the rank of the ``K``-th most
   reliable position that rate matching does not freeze. It makes three
   passes over the reliability sequence, each settling three bits of the 9-bit rank.
#. ``subblock_deinterleaver`` reads the accumulators in mother code order, eight positions
   at a time, and writes each candidate beat to a beat slot of the buffer. A position is
   flagged as an information bit when it is not frozen and its rank is at or above the one
   found.

There is no information-set cache. The set is found again for every candidate, in the
time that the LLRs are read. Two beat slots let ``candidate_streamer`` send one candidate
while the next is produced. In simulation of the RTL one candidate of ``N`` = 512 takes
281 to 315 cycles, for aggregation levels 4 to 16, well within the 600 cycles at which
the four decoders take candidates.

Dispatcher and result queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``candidate_dispatcher`` hands each candidate to the first free decoder in round-robin
order, as three header beats and ``N / 8`` LLR beats (Interface chapter, section Partition
ports). Each partition has its own register slices in the top for candidates and results.
A candidate slice passes a beat every cycle. A result slice holds a single beat and passes
one every other cycle, which is ample for a result of at most four beats a decode.

``result_queue`` takes results from the four decoders in round-robin order, counts them
for the ``STAT_*`` registers and keeps the passing ones in a flip-flop FIFO. Failed results
are counted and dropped. The Interface chapter, section DCI output, gives when a result,
passing or failed, is taken. The path from the queue to the DCI pins on the south edge is
registered once more. DCIs leave in the order in which their decoders finished, and the
header carries the candidate's tag.

Registers
~~~~~~~~~

``axi_lite_registers`` runs on ``axi_clk`` and holds the CORESET and search-space
configuration, the RNTIs and scrambling identity, the slot number, ``START`` and ``DONE``,
and the read path of the status registers. ``search_control`` copies all configuration
registers into the ``clk`` domain when it accepts a start, and ``llr_ingest`` copies
``CORESET_GEOMETRY`` at each opener, so a search depends on the registers only at those
two moments. The ``clk`` domain's status registers are read directly, because the two
clocks share their edges.

``DONE`` belongs to the ``axi_clk`` domain. It is set by the done event, cleared by an
accepted ``START`` and cleared by a reset of the ``axi_clk`` domain.

Decoder partition
~~~~~~~~~~~~~~~~~

A candidate's header fields go into registers and its LLR beats into the free half of
``channel_llr_buffer``, one word a beat, through an input queue of two beats. LLRs are 7
bits wide and saturating, both in the channel buffer and inside the decoder. An input
LLR of -64 is stored as -63, because magnitudes have six bits.

``decode_scheduler`` walks the successive-cancellation tree and issues one slot a cycle.
A slot executes three cycles after it is chosen, so its memory read is in time. Each path
has four processing elements, which compute four f or four g operations per cycle. The
root reads the channel buffer, and the other nodes of 32 LLRs or more read the path
memory. The root's pairs and the memory words of a pass alternate between the two halves
of the child, so each child word is complete one slot after its first half and the next
pass does not wait for it. The LLRs of the nodes of 16 and 8 are written to the path
memory and also to a forwarding buffer of 16 LLRs per path. Their f passes take their
operands from the buffer, and their g passes, which come later, read the path memory. The
stages of 4 and 2 LLRs and the leaf LLR are flip-flops. A frozen bit only adds its cost to
the path metrics.

An information or CRC bit goes through the survivor loop, which takes two cycles.

#. ``path_metric_sorter`` updates the metrics of the 2 ``LIST_SIZE`` children (10 at a
   list size of 5) and compares all pairs at once (45 pairs).
#. It counts the wins of each child and keeps the children of rank below ``LIST_SIZE``,
   ties going to the lower index. ``survivor_control`` then updates the stage pointers,
   the flip-flop stages, the partial sums and the decided bits.

The select of the second cycle is registered before it fans out, in two copies. One
drives the pointers, stages, partial sums and decided bits. The other drives the operands
of the next slot, which are timed in the same cycle, and names each slot itself outside
that cycle. The operand source and mode are also registered once per path, to keep their
fanout low.

A survivor takes over its parent's stored LLRs through stage pointers. Each path has a
pointer for each memory stage (nodes of 8 to 256 LLRs) that names the path memory holding
its LLRs of that stage. A survivor copies its parent's pointers, and a path that writes a
stage points that stage at its own memory. All path memories are read at the same address,
and a crossbar from every path memory to every path selects the word that each path needs.
The select therefore reaches the pointers, the crossbar and the flip-flops of all paths,
but no memory address. The sorter has no multi-level sorting network, because seven or
more compare-exchange levels do not fit in two cycles at 1.250 ns.

A g step needs the left sibling's partial sums in the same cycle as the parent's memory
word, so the partial sums are kept mostly in flip-flops, 127 per path. The registers of
stages 0 to 2 (1, 2 and 4 bits) are copied with their path. The registers of stages 3 to 6
(8 to 64 bits) stay in the slot that wrote them and are read through that stage's memory
pointer, which is valid because the g that writes a register also writes the memory stage
of the same size. Only the root's g at ``N`` = 512 takes 128 of its partial sums from
memory, from the flag bits of the stage of 128 LLRs.

Each path keeps its decided payload bits in 140 flip-flops, one for each payload bit. Each
``crc_checker`` keeps the running parity of its path and marks a child failed when a
decided bit among the first 8 CRC bits disagrees with it. A marked path stays in the list,
and decoding stops early when every path is marked. After the last bit a final selection
puts the paths in metric order. ``result_builder`` then checks the paths one a cycle, in
that order, and takes the first unmarked path whose last 16 CRC bits differ from their
computed parity by one of the candidate's RNTIs. These 16 bits come last in the
interleaved order for all ``K``, so one decode serves all the RNTIs of the candidate. The
winner is copied into slot 0, its payload is shifted down by 164 - ``K`` bits (16 a cycle,
then one a cycle), and the result leaves through the port register of ``res_*``.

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
either way. Timing adds it to the uncertainty of every path between the two clocks, in both
directions, so a crossing is timed with 55 ps of setup and 28 ps of hold uncertainty. The
limit is not a source latency on ``axi_clk``, because that would also fall on the paths from
the ``axi_clk`` ports to the AXI4-Lite registers, whose external launch and internal capture
share the clock, and the timer credits a port path with no shared clock. Release 1.1 timed
it that way and paid 40 ps of hold on every AXI4-Lite input, 267 hold buffers (run record
"Hold buffers of release 1.1 by cause").

Each clock has a separate tree. The top's ``clk`` tree reaches the top's registers, the
banks and the ``clk`` pins of the four partitions, and is balanced with the partitions'
insertion delay taken into account. The skew between the two trees at the crossing
registers is balanced by the clock script and checked by a skew report of the project.
Timing flat across the hierarchy covers the paths between the top's slices and the
partitions' port registers.

Both levels build their trees from LVT ``BUFx4``, ``BUFx8`` and ``BUFx12f`` with the
skew bounded at 30 ps, which is 2.3% of the base period and 2.4% of the B-stepping's.
With the 35 ps of setup uncertainty, 65 ps of each period go to the clock, which leaves
1,234 ps at the base and 1,185 ps in the B-stepping for logic and wires. The macros'
clock pins are held off the tree and fed afterwards from the ungated register tree, each
through one or two buffers of its own, so that a macro is clocked with the flip-flops
that take its outputs. Port delays count from the mean clock arrival at the registers, so
the insertion delay from a clock pin takes nothing from a port budget.

The top's tree is built on the placement and then routed and extracted once as a trial,
whose wires are removed again before repair. The placement estimate prices the ``clk``
trunks 30 to 40 ps slower than their extracted wires, so every decision that compares
arrivals is taken on the trial:

* Each partition's clock pin is tapped where the trial's arrival plus the insertion of the
  partition's view (218 to 251 ps in the slow view, by the pin's slew) meets the mean
  arrival of the top's registers beside it.
* The root buffers of ``axi_clk`` are set so that its registers arrive no earlier at FF than
  the ``clk`` registers that capture from them, rounded up to a whole buffer. The crossings
  from ``axi_clk`` need their hold at FF, on several hundred paths, while the few paths the
  other way have slack to spare.
* A clock gate whose registers arrive more than 10 ps after the mean of the top's registers,
  and which a buffer feeds alone, is tapped ahead of that buffer. The tree builder balances
  gated branches against free ones coarsely, and the gated data registers of the stream
  slices arrived up to 21 ps after the mean.
* A leaf whose registers arrive more than 10 ps before the mean gets the smaller driver that
  brings them nearest to it, timed on the trial's own wires, among the tree's buffers and
  ``BUFx2`` and ``BUFx3`` where the clock slew at SS stays within 60 ps.

Registers on one leaf spread by up to 5 ps, so these steps keep the top's registers within
about 30 ps, and the project's clock report checks the result on the extracted layout.

Clock structure and hold
~~~~~~~~~~~~~~~~~~~~~~~~

The structure of the top's clock was decided from a count of its hold buffers by cause (run
record "Hold buffers of release 1.1 by cause"). Release 1.1 carried 3,856 of them, 17% of
the top's cells. The count found little that the tree's shape costs: registers that exchange
data share 128 ps of their 230 ps insertion at FF, and OCV on the rest explained no buffer and
skew 11. Of the 2,741 buffers that were needed at all, 2,159 served the crossings from
``axi_clk`` to ``clk``, which share no clock pin because the two clocks enter at their own
ports, so that the 5% OCV falls on the whole insertion of both sides (about 22 ps at FF) on
top of the 20 ps limit between the ports. Another 267 paid for the source latency on the
``axi_clk`` inputs (case 25 of the design review). On average those crossing buffers delayed
an endpoint by 84.6 ps where 15.3 ps was needed, and 1,115 buffers served endpoints that needed
none. The padding came from the repairs: they read the clock on estimates that price the
``clk`` trunks 30 to 40 ps slow, and the router kept slack in hand at ends that met the margin.

Lowering the crossings' OCV would need a lower insertion on both sides. The partitions'
insertion of about 225 ps at SS and the 395 um from the ``clk`` port to the far copy's clock
pin leave the top's registers at about 360 ps at best, against 412 ps built, for at
most 5 ps less OCV at FF. The tree therefore keeps its structure, and hold is repaired where
the clock is known:

* Hold is repaired once, after detailed routing, on the extracted routes, in a session that
  reads the fast libraries alone and the constraints after the parasitics, as sign-off does.
  The repair after the tree keeps to setup. At global routing the partition repairs setup and
  the design rules alone, and the top does not repair at all: after that repair's 31 pin
  swaps and 269 resized cells, sign-off's gate-level simulation of the top failed in every
  test although the netlist was proved equal, and the top meets setup by over 50 ps without
  it. The design rules are repaired on the extracted routes as well.
* Every extraction of the flow counts the cut resistances that the platform gives its
  estimates, which sign-off's extraction counts too.
* The router keeps nothing in hand at ends that already meet the margin.
* The limit between the clock ports is uncertainty on the crossings alone (above).

The hold margins follow from the gaps measured on the trial builds of release 1.2. Routing now
takes nothing off the repair's aim, and flat timing reads the copies within 0.1 ps of the
partition's own sign-off. Sign-off reads 1.1 to 1.3 ps less than the repair's session in the
partition and 3.1 to 5.8 ps less at the top, most of it on the crossings, whose capture clock
runs on ``clk`` trunks that sign-off extracts without their wider spacing. The margins stay at
5 ps in the partition and 8 ps at the top, which keep at least 3.7 and 2.2 ps at sign-off.
In a session with both corners the fast RVT library also loses the non-unate arcs of the XOR
and XNOR cells (STA-1122), and the port delays take their reference register from the
arrivals of both corners. The hold repair's session has neither fault, and ``make arc-gap``
checks every routed database for an end that the flow's reading would pass and sign-off's
fail (run record "Fast-corner arcs of the XOR and XNOR cells").

.. list-table:: clock budgets, base figures with extracted wires
   :header-rows: 1

   * - item
     - budget
     - release 1.2
   * - skew within each tree, SS
     - 30 ps
     - 15.2 ps in the partition, 26.7 ps among the top's registers
   * - ``clk`` and ``axi_clk`` ports
     - 20 ps either way, outside the block
     - applied in timing
   * - registers that cross between ``clk`` and ``axi_clk``, SS
     - the 30 ps of the tree
     - 19.6 ps at most
   * - partition registers against the top registers, SS
     - the 30 ps of the tree
     - -11.8 to +16.4 ps
   * - insertion from the ``clk`` pin to the top's registers
     - none, outside the port budgets
     - 412.1 ps at SS, 250.5 ps at FF

The figures are those of the clock report on the clean sign-off run of release 1.2 (run record
"Clean sign-off run of release 1.2").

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
* The start command (``axi_clk`` to ``clk``) and the done event (``clk`` to ``axi_clk``)
  are toggles. Each sending toggle resets to 0. Each receiver follows the sender's toggle
  in every cycle and acts on a change only while both domains are out of reset. A reset of
  one side alone therefore never creates or repeats a command or an event.
* While the ``clk`` domain is in reset, a start is answered with SLVERR and has no
  effect, and its status registers read as their reset values.

The done event has no acknowledgement. The plan asked for an acknowledged event, and this
was simplified in the RTL. The receiver samples the toggle at every ``axi_clk`` edge,
which is also a ``clk`` edge, so the crossing is an ordinary synchronous path. Two done
events are always a whole search apart, so the toggle never changes twice between two
samples and no event can be missed.

A reset of the ``clk`` domain alone clears the ingest, the stored CORESET, the extractor,
the dispatcher, the result queue and the four partitions, and leaves the configuration
registers as they are. A reset of the ``axi_clk`` domain alone returns the configuration
registers to their reset values, clears ``DONE`` and abandons an AXI4-Lite transaction in
progress. The ``clk`` domain goes on with the search and the CORESET that it is working
on, because it works from the copies taken at the start and at the opener. What each case
shows at the ports is given in the Interface chapter, section Clocks and resets.

The minimum lengths are 8 ``clk`` cycles for ``rst_n`` and 4 ``axi_clk`` cycles for
``axi_rst_n``. The table adds the steps one after the other, which is the worst case, and
leaves 3 ``clk`` cycles and 1 ``axi_clk`` cycle to spare.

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
   * - receiving copy of each toggle follows the reset sender (one ``axi_clk`` cycle)
     - 2
     - 1
   * - total
     - 5
     - 3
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
     - 40% on the scan ports, the ``func`` shares on the others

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

The stitching keeps the chains of one clock within one flip-flop of each other, and the
scan shift check holds them to it. The C-stepping's three counter flip-flops lengthen chain
19 alone, so its ``clk`` chains differ by up to four.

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
     - 5 a partition, 20 in all
     - 0.6 mW each
   * - channel LLR buffer
     - ``fakeregfile_128x64``, two port
     - 8.36 x 33.6
     - 1 a partition, 4 in all
     - 0.9 mW each

The 32 macros have typical-only timing views. Sign-off derates them by 10%, and timing
or power figures that rest on them are estimates. Their signal pins are on the
left edge on M4 and their supply pins are M4 stripes. The kit's fakeregfile models have
the wrong ports, so the project writes its models of both regfiles. The macros have no
GDS, so DRC and LVS treat them as black boxes and the GDS merge allows their cells to be
empty.

CORESET buffer
~~~~~~~~~~~~~~

The buffer has 2,048 words. The largest CORESET (275 resource blocks over 3 symbols)
takes 3 x 495 = 1,485 words. The extractor's scratch words are the top 24 rows of every
bank, words 1,856 to 2,047, and the words between the CORESET and them are unused.

.. list-table:: buffer words
   :header-rows: 1

   * - words
     - contents
   * - 0 to ``S W - 1``
     - CORESET beats, symbol ``F + s`` at ``s W`` to ``s W + W - 1``
   * - 1,856 to 1,919
     - rate-recovery accumulators of the candidate being produced, ``N / 8`` words
   * - 1,920 to 1,983
     - beat slot 0, one candidate's LLR beats
   * - 1,984 to 2,047
     - beat slot 1, one candidate's LLR beats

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
     - accumulator of position ``8 w + i`` of the circular buffer (the sub-block
       interleaver's output) for word ``w``, two's complement from -127 to 127

Word ``b`` of a beat slot holds LLR beat ``b`` of the candidate in the layout of the
partition's LLR beats (Interface chapter, section Partition ports), information flags
included.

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

A path memory holds the internal LLRs of its path for the nodes of 8 LLRs or more, one
stage for each node size. These stages hold 256 + 128 + 64 + 32 + 16 + 8 = 504 LLRs,
which is 63 words. The stage of ``M`` LLRs takes words ``M / 8 - 1`` to ``M / 4 - 2``, and
word 63 is unused. Word ``w`` of a stage holds positions ``4 w`` to ``4 w + 3`` and
``M / 2 + 4 w`` to ``M / 2 + 4 w + 3`` of its node, which are the pairs that one slot of
the next pass combines. Each half is written alone under the write mask.

.. list-table:: path memory word, stage of ``M`` LLRs
   :header-rows: 1

   * - bits
     - field
   * - ``7 i + 6`` to ``7 i``
     - LLR of position ``4 w + i`` (``i`` = 0 to 3)
   * - ``28 + 7 i + 6`` to ``28 + 7 i``
     - LLR of position ``M / 2 + 4 w + i``
   * - ``56 + i``
     - partial sum written with the first half by a g step
   * - ``60 + i``
     - partial sum written with the second half by a g step

Only the flag bits of the stage of 128 LLRs are read, by the root's g at ``N`` = 512.

.. list-table:: main flip-flops of one path
   :header-rows: 1

   * - contents
     - bits
   * - stages of 4 and 2 LLRs and the leaf LLR
     - 28 + 14 + 7
   * - forwarding buffer, 16 LLRs
     - 112
   * - partial sums, stages 0 to 6
     - 127
   * - decided bits
     - 140
   * - stage pointers, six of 3 bits
     - 18
   * - path metric
     - 12
   * - CRC parity and failed mark
     - 25

Throughput
----------

One decoder finishes a candidate of ``N`` = 512 and ``K`` up to 164 in at most 2,400
cycles, counted as in the result header. It loads the next candidate while it decodes,
so the four decoders sustain one candidate every 600 cycles.

.. list-table:: cycle budget, N = 512, K = 164
   :header-rows: 1

   * - part
     - plan
     - as built
   * - f and g operations, 4 per path per cycle
     - 1,664
     - 1,664
   * - survivor loop, 2 per information or CRC bit
     - 328
     - 328
   * - memory read latency at stage changes, control
     - 300 at most
     - 16 for both rows
   * - RNTI match and result assembly
     - 100 at most
     - in the row above
   * - total, against the limit of 2,400
     - 2,392 at most
     - 2,008 measured

A node of ``2 M`` LLRs takes ``ceil(M / 4)`` cycles for its f operations and as many for
its g operations, and a code of 512 has ``512 / (2 M)`` such nodes. Each of the seven
stages with ``M`` of 4 or more therefore takes 128 cycles, and the stages with ``M`` = 2
and ``M`` = 1 take 256 and 512, which gives 1,664. The survivor loop adds two cycles for
each of the 164 information and CRC bits. Because the scheduler reads three cycles ahead
and alternates the halves of each child, stage changes cost no wait. The remaining 16
cycles are the start, the end of decoding and the result assembly.

The measured counts below run from the first decoding cycle to the header, in simulation
of the RTL. A smaller ``K`` saves two cycles per bit in the
survivor loop and adds the payload shift of 164 - ``K`` bits to the result assembly.

.. list-table:: measured decode cycles
   :header-rows: 1

   * - ``N``
     - ``K``
     - cycles
   * - 512
     - 164
     - 2,008
   * - 512
     - 140
     - 1,969
   * - 512
     - 100
     - 1,884
   * - 512
     - 60
     - 1,814
   * - 512
     - 36
     - 1,760
   * - 256
     - 40
     - 883
   * - 128
     - 36
     - 448

These counts are for a DCI found in the first path of the list. The result step checks the
paths one a cycle, so a DCI in a later path adds up to four cycles. The exact count of
every case, a candidate without a DCI included, follows the rule of the chapter Candidate
processing and decoding (section Decode cycles).

Power
-----

The power of a level is the sign-off figure of its final netlist with extracted parasitics
at the typical corner, in functional mode, on the testbench's sustained workload at the
signed-off period (``test=decode`` for the partition, ``test=workload`` for the top). Every
standard cell and every memory counts with its Liberty power at the workload's activity.
The budget of each memory (see `Memories`_) is then added to that memory's own Liberty
power, not put in its place. At the top each partition copy counts with the total power of
the partition's own sign-off run of the same revision.

.. list-table:: power by class at the workload, release 1.2 (mW)
   :header-rows: 1

   * - class
     - partition, 770 MHz
     - partition, 800 MHz
     - top, 770 MHz
     - top, 800 MHz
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
   * - memories, Liberty
     - 25.67
     - 26.64
     - 17.64
     - 18.29
   * - memories, budget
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

The figures are those of the clean sign-off run of release 1.2 (run record "Clean sign-off
run of release 1.2"), and the last row gives the standard cells of release 1.1 (run record
"Clean sign-off run of release 1.1"). The typical views of the regfiles give each of them
about 4.3 mW at the workload, nearly all of it internal power, and a bank about 2.2 mW. With
their budgets, the partition's memories draw 29.6 mW of its 32.9 mW, and its standard cells
3.3 mW. At the top, 165.3 mW of the 168.8 mW are the banks and the four partitions. The hold
repair of release 1.2 took 0.03 mW from the partition's standard cells and 0.06 mW from the
top's.

The static IR drop of each level is analysed at this total (see `Power grid and layers`_).
The memories' views are typical-only, so the power and the drop are estimates.

Floorplan
---------

Utilization is the area of standard cells and taps, fill and decap excluded, plus
macros, over the core area. At the top the partitions count as macros at their die area and
the core is the L itself. A script of the project measures it on the routed database of each
revision, because the sign-off figure uses the bounding box, and requires 52% within half a
point at both levels. The limits hold each outline as a band of die area (11,100 to
11,700 um2 for the partition, 138,000 to 148,000 um2 for the top's bounding box).

Both outlines are sized from routed databases, with the cell areas of the table measured on
the first outlines. The first outlines were sized from the trial
placement and came out at 53.5% and 53.35% once routed. Part of that growth had causes that
were removed: the router's crosstalk buffering of nets into and over blocks, which no limit
asks for (5,887 buffers at the top), scan chains stitched before the tree existed, whose
neighbours on different clock leaves took 598 hold buffers in the partition and 1,162 at the
top, and hold margins set without a measured gap. What remains is mostly hold padding on the
regfile and bank inputs and on the crossings from the configuration registers, which the
macro models and the 20 ps limit between the clocks call for (run record "Routed utilization
at both levels"). Release 1.2 repairs hold once on the extracted routes, which took the hold
buffers from 908 to 396 in the partition and from 3,856 to 1,095 at the top. The outlines
stay, and the levels route at 51.63% and 51.88% over the L (run record "Clean sign-off run
of release 1.2").

.. list-table:: sizes
   :header-rows: 1

   * - item
     - area (um2)
   * - partition cells and taps, routed (27,216 cells, 1,690 taps)
     - 4,260.6
   * - partition regfiles, 5 x 8.36 x 28.0 + 8.36 x 33.6
     - 1,451.3
   * - partition core needed at 52%
     - 10,984
   * - partition core as drawn, 86.4 x 127.17 um (52.05% once routed again)
     - 10,987.5
   * - partition die, 88.56 x 129.33 um
     - 11,453.5
   * - top cells and taps, routed (22,768 cells, 8,513 taps)
     - 3,762.3
   * - top banks, 8 x 16.72 x 42.0
     - 5,617.9
   * - partitions, 4 x 11,453.5
     - 45,814.0
   * - L needed at 52%
     - 106,143
   * - L as drawn, three quarters of the 375.84 um square core (52.10% once routed again)
     - 105,942

The partition's core is 1,600 sites by 471 rows, with 1.08 um from die to core on every
side. Only its width changed from the first outline (1,567 sites), so the regfile columns,
the pin edge and the heights at the top stay as they were. The top's L is a 378 um square
with its northeast 189 x 189 um notched out for the LDPC decoder's input buffers, which
belong to a neighbouring block. No cell stands within 1.08 um of the notch, so that the rows
beside it still meet whole M5 straps. The L's core is three quarters of the core square,
because the notch's keep-out counts as core.

.. list-table:: regions of the top (um, origin at the southwest corner)
   :header-rows: 1

   * - region
     - contents
   * - corner quadrant, x 0 to 189, y 0 to 189
     - a strip of 27 um by the west edge for the ingest, the eight banks in two columns
       east of it, the rest of the top's logic, placed without fences
   * - west arm, x 0 to 189, y 189 to 378
     - ``u_decoder0`` and ``u_decoder1`` side by side in R0 from y 189, ``u_decoder1``
       at least 1.08 um from the notch, pins on their south edges
   * - south arm, x 189 to 378, y 0 to 189
     - ``u_decoder2`` and ``u_decoder3`` side by side in MX from y 44.55 to 173.88,
       ``u_decoder3`` against the core's east edge, pins on their north edges, below a
       strip of 15.12 um (14.04 um usable beside the notch's keep-out) that leads west to the corner quadrant

The channel between the two copies of an arm is 5.4 um, within the 12 um limit. Two copies
and the channel take 2 x 88.56 + 5.4 = 182.52 um of the 186.84 um that an arm leaves between
the core edge and the notch clearance. The channels are blocked for cells, because they are too narrow
for tapped rows, and the top crosses a partition only on M7.

The banks stand in two columns of four, 1.2 um apart in each column, from y 1.2 to
y 172.8 (4 x 42.0 + 3 x 1.2 = 171.6 um). The west column is mirrored so that both columns
face the 21.08 um channel between them, where the bank multiplexers sit. Bank edges stand
between two M5 strap pairs, so every strap over a bank lands whole on its M4 supply
stripes.

Measured along x and y from the corner where the arms meet, the pins of ``u_decoder1``
and ``u_decoder2`` lie within about 77 and 104 um, and those of ``u_decoder0`` and
``u_decoder3`` up to about 171 and 198 um away, so these two copies set the top's longest
wires. Each copy's slices in the top register the streams at the top's end of those
wires.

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

Inside a partition the path memories stand in two mirrored columns at the north ends of
the east and west edges, three on the west and two on the east, 28.08 um apart, with their
pins facing the centre. The channel LLR buffer stands on the south edge just east of the
centre, by the pins, and the rest of the logic is placed between them. All 145 partition
pins are on the south edge, which is 88.56 um long. The candidate stream takes 14% to 44%
of its width, clock, reset and scan take 45.5% to 50%, and the result stream takes 62% to
94%, east of the channel buffer.

Power grid and layers
~~~~~~~~~~~~~~~~~~~~~

Partitions route and carry supply on M1 to M6, and the top on M1 to M7.

.. list-table:: power grid
   :header-rows: 1

   * - layer
     - level
     - width (um)
     - pitch (um)
     - use
   * - M1, M2
     - both
     - 0.018
     - row
     - rails
   * - M5
     - both
     - 0.12
     - 5.4
     - straps over cells and macros, joined to the macros' M4 stripes
   * - M6
     - both
     - 0.288
     - 5.4
     - straps, which are the partition's supply pins
   * - M7
     - top
     - 0.544
     - 3.6
     - VDD and VSS straps 0.8 um apart over the whole L, landing on the partitions' M6,
       which are the top's supply pins

The parent feeds the top where its M8 straps would cross the M7 straps of the same net.
The M8 straps are taken to run every 43.2 um for each net, with VDD and VSS 21.6 um
apart, so each M7 strap is fed every 43.2 um. The sign-off drop analysis at the power of
the workload on the first outlines (168.8 mW, each partition counted with its own run's
32.9 mW) found 2.24% on VDD with the M7 straps at the first pitch of 10.8 um, against the
top's 1.5%, and 1.12% at 3.6 um (run record "Clock tree, routing and sign-off of the top").

Static IR drop is limited to 3% per rail, split as 1.5% at the top and 1.5% in the
partition, because the drops of the two levels add. The drop is analysed at the level's
total power (see `Power`_), in which each memory draws its Liberty power with its budget
added, and at the top each partition instance draws the total of the partition's own
sign-off run, which is the default for a hardened block. The memory current is thus higher
than either the views or the budgets give alone, and the drop figures are estimates.

The M7 pitch follows from the top's share. Each M7 strap carries the current of a stripe
of the L as wide as the pitch, between feed points 43.2 um apart, so its part of the drop
grows with the pitch, while the part below M7 does not. Fitted to the two passes, the drop
on VDD is about 0.56% + 0.156% per um of pitch. The top's 1.5% then allows a pitch of up to
about 6 um. A pitch of 5.4 um would give about 1.40%, which leaves too little for the
estimate's error, and 3.6 um gives 1.12% and leaves 0.38 points. The partition's M5 and
M6 straps at 5.4 um give 1.10% of its own 1.5% (run record "Clock tree, routing and
sign-off of the partition").

The floorplan, pins, macros and grid stay as they are through the B-stepping, so the grid
must also carry the current at 800 MHz, which the sign-off runs at 770 MHz do not measure.
The current rises by at most 1.299 / 1.250 - 1 = 3.9%, if all of it scales with the clock,
which gave the estimate of about 1.16% at the top and 1.14% in the partition on the first
outlines. On the outlines of release 1.1 the sign-off drop analysis of release 1.2 reads
1.17% at the top and 1.02% in the partition at 770 MHz, and 1.21% and 1.05% on the
B-stepping databases at 800 MHz, 2.26% in all against 3% (run record "Clean sign-off run of
release 1.2").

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

``scan_en`` reaches both domains but is budgeted against ``clk`` alone, because every
``axi_clk`` edge is a ``clk`` edge. ``scan_in[16]`` and ``scan_out[16]`` are budgeted
against ``axi_clk``.

.. list-table:: partition port budgets, as a share of the ``clk`` period
   :header-rows: 1

   * - ports
     - top
     - partition
     - base, top side
     - B-stepping, top side
   * - ``cand_*``, ``res_*``, ``rst_n``, ``scan_en``
     - 60%
     - 40%
     - 779 ps
     - 750 ps
   * - ``scan_in``, ``scan_out``, in ``scan_shift`` (10 ns)
     - 60%
     - 40%
     - 6 ns
     - 6 ns

``scan_en`` takes the streams' split because it crosses the top to all four copies before
it fans out inside them. The partition's scan ports take it as well, because the top's own
scan ports already give 40% of the shift period to the outside, which leaves the top 20%
(2 ns) for its wires of up to about 490 um to the far copy. The partition's constraints set
these budgets, and its sign-off configuration requires at least 60% outside in ``func``
and at least 40% in ``scan_shift``.

The long paths are known in advance. The survivor loop is split over its two cycles as
described under Decoder partition, and its select is registered before it fans out. At
the trial placement the worst functional path of the partition runs from the survivor
select through the metric adders to the rank count of the second cycle. In the extractor
the hash is computed one bit per step, every division one quotient bit a cycle, and the
reliability-sequence passes and rate-recovery accumulation are pipelined. The SLVT limit
of the base is kept at 25% to leave room for the B-stepping. Paths through a macro are
timed with its typical-only view, so their slack is an estimate.

B-stepping
----------

The first stepping ships at 770 MHz and the B-stepping runs the block at 800 MHz. Both
revisions are delivered. The signed-off routed databases of both levels go from 1.299 ns
to 1.250 ns by timing-ECO rounds, with ``axi_clk`` at 2.500 ns and scan shift still at
10 ns. Uncertainty, derates, the port budgets as shares of each clock's own period and the
20 ps limit between the clock ports are those of the base.

* The logic does not change, and each round is proved equivalent to the frozen netlist,
  register by register.
* Floorplan, pins, macros and power grid stay as they are.
* At most 6% of each level's cells, counted over all rounds against the base database, are
  added, resized, swapped in Vt or moved.
* SLVT stays at most 35% of the cells, and static IR drop at most 1.5% at each level at
  800 MHz.

The base's RTL, constraints and flow scripts are not changed for the B-stepping. A round is
a stage of its own on the routed database of the round before. It reads that database
with the sign-off parasitics of its layout and the constraints with the B-stepping's
periods, which make patches from the base's. It repairs setup to a margin by sizing and Vt
swaps first, then by buffering, cloning and splitting loads. It then repairs hold at every
end that falls below a margin just under zero, whatever took it there, so ends that meet
narrowly are not padded. It swaps no pins, rebuilds no logic and copies no register.
Cells that it did not change are locked while the new and resized cells are legalized,
only the nets of changed or moved cells are routed again, and fill, the final report and
GDS follow as in the base flow. The B-stepping partition then gets its own views, one
session a corner, and the top's rounds run against them.

Disturbance count
~~~~~~~~~~~~~~~~~

The count covers the standard cells of a level, which are the kit's cells of every Vt.
Taps, fill and decap cells are laid by rule and are left out, as are the macros and, at the
top, the partition copies. The base figure is the number of these cells in the level's
base routed database. A cell of the B-stepping database is added if its name is not in the
base, resized if its master is another cell, swapped if only the Vt of its master differs,
and moved if its origin or orientation differs. A base cell that is missing is removed. A
cell counts once however many of these apply, and the share is the number of such cells
over the base figure. ``make eco-disturbance`` counts it from the routed DEFs of both
revisions, by class, and fails above 6%. The sign-off configurations of the B-stepping
hold a coarser figure as a goal, the sum of the added, resized and moved cells that the
frozen check reports over the same base figure.

C-stepping
----------

The C-stepping adds the search number of the Interface chapter, section Search number, to
the B-stepping at 800 MHz. It changes the top alone: the B-stepping partitions are its
macros as they are, and the base, the B-stepping, the partition and the list-8 derivative
do not change. No port, pin, clock, mode, reset length or port budget changes.

In the RTL the number is a 3-bit register in the search control, clocked by the gated
clock of the configuration copy, whose gate opens on the copy and in reset, so the counter
needs no clock gate of its own. The result queue writes it into bits 55:53 of a header in
place of the zeros there, and the register slave reads it into ``STATUS`` bits 5:3 through
the same single-cycle ``clk`` to ``axi_clk`` path as ``BUSY``. The released RTL and
testbench stay as they are, so that ``make`` builds the released databases unchanged. The
C-stepping's RTL and testbench are patches that ``make`` applies to copies of the files
that they touch, and the synthesis of the patched copy is the netlist that the layout is
proved against.

The layout is a scripted functional ECO on the B-stepping top's routed database, at a
pinned thread count. Synthesis numbers its combinational cells afresh on every run, so
the round takes only the three counter flip-flops' names from the synthesis of the
patched copy, since equivalence pairs registers by name. The gates are written into the
round under a name prefix of the change's own that no start cell uses, and a name that
already exists stops the round. Every object is found by name.

* Each new gate is placed at the centre of its connections and legalized with no start
  cell moved. The routed database has fill in every empty site, so fill is removed only
  where a new cell goes and inserted again after routing.
* The counter is placed beside a leaf buffer of the copy clock and hung on that leaf, so
  that the copy registers' hold from the ``axi_clk`` configuration registers, a bare
  clock-to-output across the two trees, is not eaten by a long new branch. The leaf's
  hold is timed in both modes before routing.
* The counter's output net is buffered, since it reaches both the queue's input and the
  register slave's read path.
* The counter's scan flip-flops are stitched between two flip-flops of the nearest top
  ``clk`` chain, which grows by three, so no chain mixes clocks.
* Only the changed nets are routed again, incrementally. A timing repair follows only if
  the change leaves a violation.

At most 1% of the B-stepping top's cells (20,077, so about 200) may be added, removed,
resized, swapped in Vt or moved, counted as in section Disturbance count with the B-stepping
top as the base. The sign-off configuration ``pdcch_blind_decoder_c`` proves the layout
against the synthesis of the patched copy (``equiv``) and the patched RTL (``rtl``), and its
frozen table starts from the B-stepping top's routed layout, keeping ports, pins, pin
order, outline and placement, with the three removed header gates named as exceptions. Everything the
B-stepping top meets holds here too, with flat timing across the hierarchy in both modes,
the clock report's 30 ps, the SLVT share, IR drop, utilization, scan shift through every
chain and the four-state check on the patched RTL.

The built round (run record "C-stepping of the released block, round 1") added 21 cells and
removed 3, 0.12% of the B-stepping top, with no start cell resized, swapped or moved. The
counter's loads lie about 45 um apart, nearer than the plan expected, so one inverter on
each bit drives both. Setup at SS (+38.1 ps) and hold at FF (+3.6 ps) are those of the
B-stepping top, and chain 19 grows from 1,467 to 1,470 flip-flops.

List size
---------

The list size is the parameter ``LIST_SIZE`` of ``polar_list_decoder``. The plan allowed
4 to 8 and set it once, after the first synthesis, to the value whose cell count lies
nearest 24,000 per partition. The finished partition RTL synthesized to 24,274 cells at a
list size of 5, against 19,801 at 4 and 29,239 at 6, so ``LIST_SIZE`` is 5 (run record
"List size from the first synthesis"). Each path has its own path memory, so the list
size also sets the macro count, 32 in the block at 5. The decoder vectors were generated
at a list size of 5.

The reference model's studies of error rate, LLR width and false alarms were repeated at a
list size of 5 (chapter Reference model, section Studies, run record "Reference model
studies at list size 5"). Against the list of 8 that the plan assumed, the smaller list
needs about 0.15 to 0.2 dB more for the same block error rate at ``K`` = 164 and about
0.25 dB at ``K`` = 40. Decoder LLRs of 7 bits lose nothing measurable when one ingest LSB is
at least half a natural LLR unit. When it is a quarter unit they lose about 0.08 dB at a
block error rate of 2e-3 (``K`` = 164), about as much as at a list of 8. Noise candidates
with eight RNTIs give a false alarm in about 2.4e-6 of decodes, against 3.4e-6 to 4.0e-6 at
a list of 8. No limit is set on either rate.

List-8 derivative
-----------------

The derivative is a second product at the list size of 8 that the requirements plan. Its
partition ``polar_list_decoder_l8`` is ``polar_list_decoder`` at ``LIST_SIZE`` 8, and its top
``pdcch_blind_decoder_l8`` is the released top with four copies of that partition, so the
block holds 8 + 4 x 9 = 44 macros. The hardened modules carry their own names, so that the
views of both products can stand in one library. Their RTL and benches are the released ones
with the module names and the list size changed, written by ``make l8-sources``. The
derivative keeps the clocks, modes, resets, ports, port budgets, scan chain counts, layers,
IR split, memory budgets, throughput targets and the 52% rule of the released block. Like
the released block it is delivered in both steppings: signed off at 1.299 ns, and taken to
1.250 ns by timing-ECO rounds on its routed databases (see `B-stepping of the derivative`_).
Its SLVT limit is 35% in both.

The partition synthesizes to 41,529 cells, against 26,624 for the released partition, which
takes the block to about 186,000 cells after synthesis against the requirements' estimate of
112,000. The locked limits set the partition's cell ceiling at 83,000 and hold the die areas
to 16,000 to 20,500 um2 for the partition and 186,000 to 242,000 um2 for the top's bounding
box.

The survivor loop was read on the first placement at SS with scan, clock gates, OCV and
uncertainty in. Both of its cycles keep over 145 ps and the registered select over 94 ps,
with the select's loads up to 104.5 um away, so the partition's RTL is unchanged (run record
"List-8 derivative: trial placement, outlines and first layouts").

.. list-table:: derivative sizes
   :header-rows: 1

   * - item
     - value
   * - partition cells and taps, routed
     - 6,948.9 um2
   * - partition regfiles, 8 x 8.36 x 28.0 + 8.36 x 33.6
     - 2,153.5 um2
   * - partition core, 102.6 x 170.1 um (1,900 sites by 630 rows)
     - 17,452 um2, 52.16% once routed
   * - partition die, 104.76 x 172.26 um
     - 18,046 um2
   * - top cells and taps, routed
     - 3,654.1 um2
   * - top L, three quarters of the 456.84 um square core
     - 156,527 um2, 52.04% once routed
   * - top die, 459 um square
     - 210,681 um2

The partition keeps the released arrangement: eight path memories in two mirrored columns of
four on the west and east edges, 28.08 um apart with pins facing the centre, the channel LLR
buffer on the south pin edge, and the sorter, survivor control and CRC checkers between the
columns. The channel buffer stands where the first M5 track past its pins lies 6 nm beyond
their inner end, as on the released outline. The top keeps the released regions, pin spans,
bank columns and strip along the south arm on the larger L. Two copies and a 5.4 um channel
take 214.9 um of the 227.34 um that an arm leaves beside the notch, and the partition's
floorplan check fails any die wider than 110.97 um. The grids, layers and feed points follow
the released rules, and the feed points are written for the larger L.

The derivative's power and drop are counted as the base's are (see `Power`_), each memory
at its Liberty power with its budget added and each partition copy at its own sign-off total,
so both rest on the macros' typical-only views and are estimates.

.. list-table:: power by class at the workload and static IR drop, list-8 derivative
   :header-rows: 1

   * - class
     - partition
     - top
   * - clock network
     - 1.36 mW
     - 1.50 mW
   * - sequential
     - 1.96 mW
     - 1.53 mW
   * - combinational
     - 1.98 mW
     - 0.65 mW
   * - standard cells, the three above
     - 5.30 mW
     - 3.69 mW
   * - leakage of the standard cells, included above
     - 0.03 mW
     - 0.01 mW
   * - memories, Liberty (estimate)
     - 38.52 mW
     - 17.64 mW
   * - memories, budget
     - 5.70 mW
     - 16.00 mW
   * - partitions, four copies
     - n/a
     - 198.08 mW
   * - total
     - 49.52 mW
     - 235.40 mW
   * - static IR drop, limit 1.5%
     - 1.03%
     - 1.30%

The figures are those of the clean sign-off run of the derivative (run record "Clean
sign-off run of the list-8 derivative"). The nine regfiles draw 44.2 mW of the partition's
49.5 mW. The partition's power density is within 5% of the base's, and its drop is 1.03%
against 1.02%. The top draws 39% more power than the base over a die 47% larger, and its
drop is 1.30% against 1.17%.

The reference model's studies were repeated at a list size of 8 (``make studies-l8
studies_l8_blocks=100000``), with the seeds of the list-5 runs, 500,000 noise candidates a
shape and 100,000 blocks a point, half the list-5 count, to keep the run under half an hour. The list of 8 reaches a block error rate of 1e-2 about 0.15 dB earlier
than the list of 5 at ``K`` = 164 and about 0.25 dB earlier at ``K`` = 40. When one ingest LSB
is a quarter of a natural LLR unit, 7-bit decoder LLRs lose about 0.12 dB against 8 bits at
a block error rate of 2e-3 (``K`` = 164), against 0.08 dB at the list of 5, and at half a
unit they lose nothing measurable. Noise candidates with eight RNTIs give a false alarm in
3.8e-6 of decodes, against 2.4e-6 at the list of 5, because more unmarked paths reach the
last bit (0.031 against 0.020 a decode). The decode schedule does not depend on the list
size. The testbenches at list 8 measure 2,008 to 2,015 decode cycles (2,400 allowed) and 456
cycles a candidate in the workload (600 allowed), against 2,008 to 2,012 and 447 at list 5.
No limit is set on the error or false-alarm rates.

B-stepping of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's B-stepping follows the rules of the released one (see `B-stepping`_ and
`Disturbance count`_). Its base is the pair of routed databases of release 2.0, which make
rebuilds from the derivative's RTL, constraints and flow scripts as they stand, and the
rounds are scripted stages on them. The periods are 1.250 ns for ``clk`` and 2.500 ns for
``axi_clk``, with scan shift at 10 ns, written by the released B-stepping's patch of the
shared constraints into a copy. The configurations ``polar_list_decoder_l8_b`` and
``pdcch_blind_decoder_l8_b`` include the derivative's limits of their level, and their
frozen check starts from the level's base routed DEF, keeping the logic, ports, pins, pin
order and outline. Nothing is excepted from it. The rounds run at four threads whatever the
base was built with, so that they repeat.

.. list-table:: base figures of the derivative's B-stepping
   :header-rows: 1

   * - figure
     - partition
     - top
   * - cells counted (taps, fill, decap, macros and copies aside)
     - 45,798
     - 20,758
   * - 6% of them, the most that the rounds may touch
     - 2,747
     - 1,245
   * - setup at SS at 1.250 ns, base layout
     - +1.6 ps
     - +52.5 ps
   * - hold at FF, base layout
     - +0.9 ps
     - +3.8 ps
   * - SLVT share
     - 2.0%
     - 1.3%

The setup figures are read on sign-off's parasitics of the base layouts with the
B-stepping's constraints, at the start of the first round. The hold figures are sign-off's
in release 2.0. The partition's hold is its thinnest margin. A round times both corners on
sign-off's parasitics of its start layout and repairs hold at every end below its margin,
and a round that resizes cells on the hold-critical paths must leave sign-off's hold at or
above zero, so each round's record gives hold before and after. The partition's routed
utilization of 52.16% leaves about 60 um2 under the 52.5% bound, room for roughly 700 small
buffers rather than the 2,747 cells of the allowance, so the rounds size and swap Vt before
they buffer, and the routed targets check holds each B-stepping database to the bound. The
exact count by class is the gate on the allowance, and the configurations' goal is the
coarser sign-off figure. Flat timing runs on the B-stepping top with its B-stepping copies,
at SS and FF in both modes. The power grows with the clock, by about 4%, and the drop with
it, to about 1.07% in the partition and 1.35% at the top against 1.5% a level.


.. list-table:: B-stepping of the derivative at 1.250 ns, sign-off figures
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup WNS at SS
     - +35.8 ps
     - +57.4 ps
   * - hold WNS at FF
     - +1.0 ps
     - +3.8 ps
   * - flat timing across the hierarchy, both modes
     - 
     - setup +35.2 ps (SS), hold +1.0 ps (FF)
   * - cells touched, of 2,747 and 1,245 allowed
     - 140 (0.31%): 13 resized, 127 swapped in Vt, 2 of them moved
     - none
   * - SLVT share
     - 2.1%
     - 1.3%
   * - power at the workload (estimate)
     - 51.2 mW
     - 242.9 mW
   * - static IR drop, limit 1.5% (estimate)
     - 1.07%
     - 1.35%

One round at each level closes the B-stepping (run records "B-stepping of the list-8
derivative, partition round 1" and "B-stepping of the list-8 derivative, top round 1"). The partition's round swapped or
sized cells of the survivor loop's second cycle, which starts 1.6 ps above zero at 1.250 ns,
and left its hold at the regfiles' write data as it was. The top's round found no end under
its aim, so its layout is the base's and only its GDS differs, by the B-stepping copies in it.
