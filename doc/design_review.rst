Design review
=============

The plan was reviewed before design work by three independent reviews that had only the
requirements and the plan, worked concrete cases through it and reported each fault with
its failing case. Cases 1 to 12 come from that review and cases 13 to 17 from a second
review of the fixed plan. Cases 18 to 21 come from an independent review of the changes
that the implementation made to the plan (list size, extractor without a cache, partial
sums in flip-flops, an unacknowledged done event, the outlines and port splits). Case 25
was found by the count of the top's hold buffers by cause (run record "Hold buffers of
release 1.1 by cause"). Cases D1 to D6 come from a review of the plan's section on the list-8
derivative. Cases F1 to F9 come from an independent review of that section's floorplan, as a
change to the plan, by a reviewer who had only the requirements and the plan. Cases E1 to
E7 come from an independent review of the derivative's B-stepping, which the plan had not
foreseen, by a reviewer who had only the requirements, the plan and the specification's
chapters on timing, power and the B-stepping. Cases G1 to G5 come from a review of the
plan's section on the C-stepping (the search number), and cases H1 to H8 from an
independent review of the change itself by a reviewer who had only the requirements, the
specification and the change. The fixes are given as built. Every testbench run named below passes on the RTL as committed, and
run records are named by their titles.

.. list-table::
   :header-rows: 1
   :widths: 3 34 8 30 25

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A start toggle is 1 on both sides. ``rst_n`` alone clears the ``clk`` side's copy,
       and after release that side sees a new start and searches the old buffer again,
       which repeats DCIs. ``axi_rst_n`` alone starts a search with the reset
       configuration.
     - serious
     - A side in reset loads its copy of each received toggle from the sender
       (completed by case 13).
     - run test=reset_clk and test=reset_axi of the top testbench, each after an odd
       number of starts and in each cycle of a command and of an event crossing
   * - 2
     - ``rst_n`` is sampled low, and ``llr_ready`` is still high at the edge at which the
       ingest resets, so a beat is accepted and lost. An AXI4-Lite write accepted at that
       edge is never answered.
     - serious
     - Each handshake output is the AND of its flip-flop and the inverted registered
       reset.
     - run test=reset_clk and test=reset_axi in mid-traffic on every interface, with an
       assertion that no handshake completes in reset
   * - 3
     - A register with a reset value sits behind a clock gate whose enable comes from
       idle control state. It gets no edge during reset, and ``dci_valid`` is unknown
       afterwards.
     - serious
     - The ``clock_gate`` wrapper opens while its domain is in reset.
     - four-state simulation after reset; run test=reset_both on the netlist from random
       start states, planned for the trial netlist
   * - 4
     - A path memory must hold 511 internal LLRs and 511 partial sums, 4,599 bits at
       8-bit LLRs, but a 64x64 holds 4,096.
     - serious
     - LLRs are 7 bits, so a word holds eight LLRs and eight flag bits and the stages of
       8 LLRs or more fit in 63 words. The three smallest stages are flip-flops. The
       partial sums are kept in 127 flip-flops per path. Only 128 of those that the
       root's g needs at ``N`` = 512 are in memory, in the flag bits of the stage of 128
       LLRs.
     - reference model error rate at 7 bits against wider LLRs, run at a list of 5; run
       record "List size from the first synthesis" (5,029 registers at a list size of 5)
   * - 5
     - CRC bits pruned by their running parity leave each parent one passing child, so
       eight paths pass all 24 checks and noise comes back as DCIs in almost every
       decode.
     - serious
     - CRC bits branch like information bits. Failing children are marked and kept,
       decoding stops when all are marked, and only an unmarked path can be output.
     - run test=noise of the top testbench (noise and other handsets' DCIs give no
       output); reference model false-alarm rate, run at a list of 5 (run
       record "Reference model studies at list size 5")
   * - 6
     - A candidate header carries one RNTI, but a candidate is monitored for several, so
       DCIs are lost or each RNTI costs a decode (79,200 cycles a slot instead of
       26,400).
     - serious
     - The header carries up to eight RNTIs. The 16 masked CRC bits come last, so one
       decode is matched against the whole list.
     - run test=rnti_list, one candidate carrying each RNTI of its list in turn
   * - 7
     - Keeping 8 of 16 metrics with a sorting network takes seven or more
       compare-exchange levels, about 3,100 ps in RVT and 2,070 ps in SLVT, against
       2,130 ps for two cycles at 1.299 ns and 2,036 ps at 1.250 ns.
     - serious
     - Rank selector. All pairs of the 2 ``LIST_SIZE`` children (45 at a list size of
       5) are compared in the first cycle, and the win counts, rank selection and pointer
       update follow in the second.
     - run record "Trial placement of both levels" at 1.299 ns (worst functional path
       in this loop, 144.0 ps of slack); 1.250 ns not run yet
   * - 8
     - A CORESET symbol carries 18 ``N_RB`` LLRs, rarely a multiple of ten, so a beat
       can hold LLRs of two symbols. Dropping or keeping it shifts every later word and
       all candidates fail their CRC.
     - serious
     - Each symbol starts a new beat and its last beat is padded, ``ceil(1.8 N_RB)``
       words a symbol.
     - run test=coreset_sizes, CORESETs of 6, 48 and 275 RBs with 1 to 3 LTE control
       symbols
   * - 9
     - The stitched netlist drives ``scan_out`` where the RTL ties it low, and a
       registered ``scan_en`` would be shifted through its own flip-flop.
     - minor
     - Scan ports are not registered. Equivalence holds ``scan_en`` at 0 and leaves the
       scan outputs out, with written reasons.
     - equivalence run of each level, planned for the trial netlist; scan shift
       simulation through every chain, planned for the first full pass
   * - 10
     - The pins of ``u_decoder3`` are up to 240 um from the dispatcher, and its results
       would travel 300 to 360 um unregistered to a result queue on the south edge.
     - minor
     - Result queue beside the dispatcher, slices next to each partition's pins, one more
       register before the DCI pins.
     - placed timing run of the top and flat timing across the hierarchy, planned for
       the first full pass
   * - 11
     - The mother-code accumulators (4,096 bits) and the information-set cache (up to
       3,840 bits) as flip-flops would take over half of the top's cell area and push
       it above 52%.
     - minor
     - The accumulators and two slots of finished candidate beats are kept in the CORESET
       buffer above the largest CORESET. There is no information-set cache. The set is
       found for every candidate in three passes over the reliability sequence while its
       LLRs are read, and is written into the candidate beats as flag bits.
     - run record "List size from the first synthesis" (top at 16,642 cells and 4,873
       registers); run record "Trial placement of both levels" (52.4% over the L)
   * - 12
     - The UE-specific hash needs the slot number, which neither the registers nor the
       beats carried.
     - minor
     - The configuration carries the slot number.
     - run test=slots, candidates in two slots with different hashes
   * - 13
     - A reset of the sending domain alone changes its toggle while the receiver is
       running, which creates a false command or event. The toggle rule of case 1
       covered only the receiver.
     - serious
     - Each sending toggle resets to 0. Each receiver follows the sender's toggle in
       every cycle and acts on a change only while both domains are out of reset. The
       done event has no acknowledgement, because two events are a whole search apart.
     - run test=reset_clk, test=reset_axi and test=reset_both at the minimum reset
       lengths, from random start states and in each cycle of a crossing
   * - 14
     - Reading a candidate's LLRs in CCE or REG order gives the wrong bit order when the
       CORESET has more than one symbol or is interleaved, and those candidates fail
       their CRC.
     - serious
     - Read symbol by symbol in ascending resource block order over all the candidate's
       resource blocks (TS 38.211, section 7.3.2.5).
     - run test=vectors, with vectors from an independent transmitter model
   * - 15
     - Nothing marks where a CORESET begins and ends in the ingest stream.
     - serious
     - An opener beat with symbol code 15 copies the ingest geometry and restarts the
       count. ``llr_ready`` is held low after the last expected beat until the search
       ends.
     - run test=opener, openers before, inside and after a CORESET
   * - 16
     - The skew between the ``clk`` and ``axi_clk`` ports was taken as zero, although
       every path between the clocks is a single-cycle path.
     - serious
     - A limit of 20 ps either way is stated for the integrator and applied in timing as
       a source latency on ``axi_clk`` in both directions.
     - run record "Trial placement of both levels" (top timed with the source latency);
       timing after the clock tree, planned for the first full pass
   * - 17
     - The top's IR-drop analysis had no current for the four partitions, and the grid
       cannot change after the base database is frozen.
     - serious
     - Each partition instance counts at the top with the power of its own sign-off run,
       the default for a hardened block, and the M7 grid is sized with it at 800 MHz
       before the base database is frozen.
     - IR-drop check of the top, planned for the first full pass

   * - 18
     - A search ends at a ``clk`` edge between two ``axi_clk`` edges. ``BUSY`` falls at once
       and ``DONE`` is set one or two cycles later, when the event arrives, so a read can
       find both low, and a ``START`` taken then meets the event on ``DONE``.
     - serious
     - ``BUSY`` as seen from the AXI4-Lite side stays high until the done event has set
       ``DONE``, and ``START`` is refused until then.
     - run test=registers of the top testbench (START while BUSY); a run that reads
       ``STATUS`` and retries ``START`` in every cycle across a search's end is planned
   * - 19
     - The partition's scan ports were split 40% outside and 60% inside in shift mode,
       while the top's own scan ports already take 40% outside the block, which left no
       time for the top's wires of up to 490 um to the far copy.
     - minor
     - The partition's scan ports take the streams' split, 60% outside.
     - sign-off timing of both levels in ``scan_shift``; flat timing, planned for the first
       full pass
   * - 20
     - The L's core area was computed without the 1.08 um keep-out around the notch, which
       gives 52.4% instead of 52.6% and a 15.12 um strip where 14.04 um is usable.
     - minor
     - The keep-out belongs to the block, so it stays in the core area and 52.4% stands;
       the specification now says so, and gives the strip as 14.04 um usable.
     - the top floorplan check (utilization over the L within one point of 52%)
   * - 21
     - The result step checks one path per cycle, so the decode-cycle count depends on
       which path matches and on ``LIST_SIZE`` (up to ``LIST_SIZE`` - 1 cycles), and the
       result header's count has no exact rule that a testbench could check.
     - minor
     - The count is specified as built, with no RTL change, in the chapter on candidate
       processing and decoding (section Decode cycles). It runs from the start of the
       decode to the cycle in which the header enters the port register, and follows from
       ``N``, ``K``, the information set, the early-stop leaf, the winner's rank and the
       waits for the result port. The reference model gives it for every decoder vector.
     - every result header of the partition testbench in runs test=decode, lists, stream,
       slots and hold (in run test=hold some headers wait for the port and saturate);
       ``STAT_DECODE_MAX`` in every search of the top testbench whose DCI output is always
       ready, which includes one noise candidate in each decoder in run test=noise
   * - 22
     - The three-bit slot and holder indexes of ``survivor_control`` (``partial_group``) and
       ``result_builder`` (``active``, ``marked``, ``parity``) address arrays of
       ``LIST_SIZE`` = 5 entries, so the values 5 to 7 read past the end, where the
       language leaves the result unknown. Found by the equivalence checker's warning on
       the reference, which at list size 4 had exact two-bit indexes.
     - minor
     - No RTL change. The testbench checker ``slot_index_checker`` is bound into every
       ``survivor_control`` and ``result_builder`` and fails the run with ``$error`` when a
       holder, a stage pointer or the result slot is ``LIST_SIZE`` or more in a cycle in which
       its read is used. Both equivalence proofs still read the values past the end as
       don't-care, as the sign-off command's does. The checker shows that no testbench run
       uses them, which is not a proof for every input. It runs in the simulator beside the
       sign-off command's bench, whose rules keep a testbench out of the design's internals.
     - every run of the partition and top testbenches with the checker bound in (``make
       slot-index-check``); the partition's sign-off fault ``late_slot_wrap``, in which the
       result scan wraps one slot late and the checker reports slot 5 in run test=lists
   * - 23
     - The outline is now a 378 um square with a 189 um notch and the partition is 88.56 um
       wide, but the Integration chapter still gives a 372.6 um square with a 186.3 um notch,
       a partition of 86.778 um, 102 ``VDD`` and 103 ``VSS`` M7 straps ending at y 371.529
       and 186.228, and 714 and 616 feed points. A neighbour placed in the notch as documented
       overlaps each arm by 2.7 um, where the block has M7 supply straps (x 186.68 and
       188.024). The specification's distances of the partition pins from the corner where the
       arms meet (76 and 103 um, 168 and 195 um) also belong to the old outline.
     - serious
     - The chapter takes the outline, the partition size, the straps (104 of each net,
       from y 1.071 to 376.929 west of the notch and to 188.928 below it), the 728 and 624
       feed points and the drop and power figures from the rebuilt base. On the new outline
       the pins of ``u_decoder1`` and ``u_decoder2`` lie within about 77 and 104 um of that
       corner, and those of ``u_decoder0`` and ``u_decoder3`` up to about 171 and 198 um.
     - the top's hand-off LEF from ``make handoff`` (``SIZE 378 BY 378``) and the list of
       ``make top-feeds`` on the rebuilt base, from which the chapter takes its figures
   * - 24
     - The outlines changed after the B-stepping was made, but the specification still says
       that the flow scripts of commit f67539d build the base and stay as they are. Those
       scripts draw the 86.778 um partition and the 372.6 um top, so the clean sign-off run
       and both B-stepping rounds stand on a base that ``make`` no longer builds. The
       partition's round was sized for a base that met 1.250 ns by 22 ps at sign-off, and the
       partition routed on the new outline reads +33.0 ps at 1.299 ns in the flow's report,
       about -16 ps at 1.250 ns.
     - minor
     - The specification names the commit that builds the new base, and the clean sign-off
       run and the B-stepping rounds are made again on that base. The partition's round keeps
       its 35 ps aim, which it no longer reaches in full.
     - sign-off runs of both revisions of both levels from the new base, with ``make
       eco-disturbance`` and the equivalence check of each round
   * - 25
     - The 20 ps limit between the ``clk`` and ``axi_clk`` ports, applied as a source
       latency on ``axi_clk`` (case 16), also falls on the paths from the ``axi_clk`` input
       ports to the AXI4-Lite registers. Their external launch and internal capture share
       ``axi_clk``, but the timer gives a port path no credit for a shared clock, so each
       such path is timed with 20 ps early launch and 20 ps late capture. At the top's
       ``s_axi_wdata`` inputs this asked 40 ps of hold that no skew between the ports can
       cause, 267 hold buffers in release 1.1.
     - minor
     - The limit is added to the setup and hold uncertainty of the paths between the two
       clocks alone, which times every crossing exactly as the source latency did.
     - sign-off's ``sdc`` and ``slack`` checks of the top on the changed constraints, and
       ``make hold-causes``, which reports the limit as its own component on the crossings

   * - D1
     - At list 8 each updated metric drives 15 comparators, each win count adds 15 inputs,
       each kept slot selects from 16, and the farthest memory pin is about 100 um from the
       sorter. The list-8 netlist had never been placed, and a third loop cycle would take
       the decode to about 2,560 cycles against 2,400.
     - serious
     - The derivative was placed first at SS with everything in and its loop read from that
       report: +145.7 and +153.2 ps on the two cycles, +94.3 ps on the select, loads up to
       104.5 um away. No RTL change was needed, so the list-5 netlists are unchanged.
     - run record "List-8 derivative: trial placement, outlines and first layouts"
       (``make loop-report``)
   * - D2
     - Both products' views would carry one module name at two list sizes.
     - serious
     - The derivative's hardened modules are ``polar_list_decoder_l8`` and
       ``pdcch_blind_decoder_l8``.
     - the derivative's sources, written by ``make l8-sources``, and its hand-off views
       from ``make signoff-l8``, which carry those names
   * - D3
     - A partition at the top of its band with the top at 51.5% needs a 239,000 um2 die,
       above the first top band.
     - minor
     - Top band 186,000 to 242,000 um2 in the locked limits.
     - the top's routed utilization, 52.04% over the L on a 210,681 um2 die
   * - D4
     - A partition wider than about 112 um passes its own sign-off and fails only at the top.
     - minor
     - The partition's floorplan check bounds its width by the top's arm (110.97 um).
     - ``make check-placed`` on the derivative (104.76 um) and ``make fault-check-width``
   * - D5
     - The growth factor from list 5 to 8 was taken on synthesis area with the regfiles.
     - minor
     - The outline is sized from the derivative's routed trial.
     - run record "List-8 derivative: trial placement, outlines and first layouts"
       (52.16% once routed)
   * - D6
     - The first draft claimed both levels' power density within 5% of the base.
     - minor
     - Stated as lower at the top.
     - sign-off drop of the derivative, 1.03% in the partition and 1.30% at the top (run
       record "Clean sign-off run of the list-8 derivative")

   * - F1
     - The section's partition width of about 110 um does not close against the arm:
       463 / 2 - 1.08 = 230.4 um less a 5.4 um channel leaves 112.5 um a partition, and
       109.2 um with the 12 um channel allowed. The arm also shrinks with the partitions,
       since the top is drawn at 52%, and a partition die under about 17,600 um2 would
       leave a square top 5.6 um too narrow for two 110 um partitions.
     - minor
     - The width limit is taken from the built top, (227.34 - 5.4) / 2 = 110.97 um, and the
       top stays a square. The partition, 104.76 um wide on an 18,046 um2 die, fits the
       arm with 12.4 um to spare, and a rebuilt partition that grows wider fails its own
       floorplan check.
     - ``make check-placed`` and ``make check-routed`` on the derivative, ``make
       fault-check-width``, and the top's floorplan check (channels 0 to 12 um)
   * - F2
     - The select still reaches about 46 um from a copy beside a column to the partial sums
       and CRC state between the columns, and read data may cross both columns (up to about
       175 um between memory pins) where paths read each other's memories.
     - minor
     - The select was not duplicated. The trial placement read it at +94.3 ps with its
       loads up to 104.5 um away, and the routed partition meets setup at SS with every
       path in, memory reads included.
     - run record "List-8 derivative: trial placement, outlines and first layouts" (``make
       loop-report``), and sign-off's ``slack`` on the derivative partition
   * - F3
     - Select copies made in RTL need a keep attribute and a region, and must not change the
       list-5 netlist.
     - minor
     - No copy was made and the RTL is unchanged, so the list-5 netlists are untouched.
     - the derivative's sources, generated from the released RTL by ``make l8-sources``
       and checked current in CI
   * - F4
     - The section leaves open the columns' vertical position, the channel buffer's place
       and orientation, macro orientations and halos, the partition's pin range, the place
       of the processing elements, the west arm's spare height and the top's scaled pin
       ranges.
     - minor
     - The specification's chapter "List-8 derivative" states the outline, columns, pitch,
       orientation and the channel buffer's rule. Pin ranges and the top's regions follow
       the released rules on the larger L. The processing elements are placed freely
       between the columns.
     - the partition's floorplan check (columns, orientation, pins facing the centre, width,
       layers) and the top's floorplan check (notch, pins, partitions, banks, layers) on
       the derivative's placed and routed databases
   * - F5
     - Over 1,100 nets enter the space between the columns, which holds most of the logic
       (up to 70% local density), and no density limit or keep-out is stated at the memory
       pin edges.
     - minor
     - None beyond the 52% rule. The routed partition's global route ends with 5 gcell
       edges over their adjusted capacity by one track each, all with free tracks, and
       detailed routing ends clean.
     - the derivative partition's global and detailed routing logs, and sign-off's ``drc``
   * - F6
     - Hold at the regfile pins rests on typical-only views, and hold buffers land at the
       crowded pin edge.
     - minor
     - The regfiles carry twice the cells' derate (0.90 and 1.10), as in the released
       block, and the fast-corner hold at their pins is an estimate. Hold is repaired on
       extracted routes.
     - sign-off's ``slack`` on both derivative levels (hold +0.9 ps in the partition at FF),
       flat timing and ``make hold-causes`` on the derivative
   * - F7
     - The 50 mW partition figure holds only with each regfile's Liberty power and its
       budget both counted, and a partition fed at every M6 pin would read a low drop.
     - minor
     - Power and drop are counted as in the released block, each memory at its Liberty
       power with its budget added, so the figures are estimates and stated as such. The
       partition's drop is sign-off's analysis with its 32 M6 supply stripes as ideal
       sources, as in the released partition; the top's M7 straps cross every one of those
       stripes, at the top's 3.6 um pitch, but the partition's analysis does not model them.
       The top's drop is fed where the parent's M8 straps cross its M7 straps.
     - ``make power-classes`` on the derivative and sign-off's ``ir`` on both levels
   * - F8
     - Port budgets counted from the mean clock arrival could relax the budgets, and the
       farthest copy's clock pin is about 300 um from the block's clock pin.
     - minor
     - The derivative keeps the released constraints, whose budgets count from the mean
       arrival at the registers as sign-off counts them.
     - sign-off's ``slack`` on both levels, and flat timing across both levels in both
       modes at SS and FF
   * - F9
     - The cell ceiling of 83,000 is 76 under twice the trial synthesis, the top's 3,950
       um2 is not derived and the 12% range has no stated basis.
     - minor
     - Kept as locked. The routed figures replace the estimates (6,948.9 um2 a partition,
       3,654.1 um2 at the top).
     - the derivative's routed area reports and sign-off's ``size``
   * - E1
     - The derivative partition routes at 52.16% of its core, so the 52.5% bound leaves
       59.9 um2, about 685 small buffers, well under the 2,747 cells that the 6% allowance
       names, and the floorplan is frozen.
     - serious
     - The rounds size and swap Vt before they buffer, and the routed targets check holds
       every B-stepping database to the bound. The headroom is stated in the specification.
     - ``make own-checks-l8-b`` (routed targets check); partition round 1 added no cell
   * - E2
     - A setup repair that swaps or upsizes a cell in the fan-in of the partition's worst
       hold end (+0.9 ps at FF) takes it below zero, and shows only at sign-off.
     - serious
     - Each round times SS and FF together on sign-off's parasitics of its start layout and
       repairs hold at every end below a margin just under zero. Each round's record gives
       sign-off's hold before and after, and the fast-corner arc check compares the round's
       reading with sign-off's.
     - run record "B-stepping of the list-8 derivative, partition round 1" (+0.9 to +1.0 ps);
       ``make own-checks-l8-b`` (arc check)
   * - E3
     - A partition round that speeds a port driver at FF changes the partition's views, and
       a top end that met hold by 3.8 ps can fail with no change of the top's own.
     - minor
     - The top round's hold repair covers every end below its margin, whatever took it
       there. The specification's wording, which said a round repairs only what its own
       changes break, is corrected.
     - run record "B-stepping of the list-8 derivative, top round 1"; sign-off's ``slack``
       on ``pdcch_blind_decoder_l8_b``
   * - E4
     - A regfile or a partition copy that moves, or a strap that changes, passes the frozen
       check's kept items (logic, ports, pins, pin order, outline) and the disturbance
       count, which leaves macros and copies out.
     - minor
     - Not added to the kept items, because ``placement`` also fails on the cells that the
       legalizer moves beside a resized one. Macros and copies are fixed, and a round
       places only the cells that it changed. The macros, copies, pins and special nets of
       both B-stepping databases were compared once with the base and are identical. No
       standing check holds them.
     - the comparison in the round records; sign-off's ``macros`` and ``grid``, which judge
       them but not against the base
   * - E5
     - The goal's sum of added, resized and moved cells counts a resized cell that also
       moves twice, so the goal and the exact count can disagree near 6%.
     - minor
     - The exact count by class (``make eco-disturbance``) is the gate and fails above 6%.
       The goal is the coarser sign-off figure, and both say so.
     - ``make own-checks-l8-b``; sign-off's ``goals``
   * - E6
     - Flat timing across the hierarchy is required in both revisions, but the B-stepping
       configurations do not run it and the plan did not say which databases it reads.
     - minor
     - ``make signoff-l8`` runs flat timing on the B-stepping top with its B-stepping
       copies, at SS and FF in both modes, into a folder of its own.
     - ``make own-checks-l8-b`` (flat timing)
   * - E7
     - The size table gave the partition core as 1,940 sites wide; 102.6 um is 1,900 sites
       of 0.054 um, and 1,940 sites is the die's width.
     - minor
     - Corrected to 1,900 sites in the specification. The flow setting's comment, which
       counts the die's sites, is left as released.
     - the routed targets check of the partition's outline
   * - G1
     - The round was to create the new cells under the names that synthesis of the patched
       copy gives them. Synthesis numbers combinational cells afresh, so a generated name
       can belong to an unrelated start cell, and creation fails or a connection by name
       rewires the wrong cell.
     - serious
     - Only the three counter flip-flops take their names from the patched synthesis. The
       gates are written into the round under the prefix ``c_search_``, and nets carry a
       suffix of their own, since a cell and a net of one name break the Verilog netlist.
       A start cell or net with the prefix, or an existing name, stops the round.
     - sign-off's ``equiv`` (against the patched synthesis) and ``rtl``; ``make equiv-c``
   * - G2
     - The routed top has fill in every empty site, so a new cell legalized with every
       start cell fixed finds no site, and removing fill wholesale counts it as removed
       start cells.
     - serious
     - Each new cell goes into the nearest run of free or filled sites that holds it, only
       the fill that it covers is removed, and fill is inserted again after routing under
       the change's prefix. Fill and taps are outside the frozen placement and the count.
     - sign-off's ``frozen`` (placement) and ``drc``; ``make eco-disturbance-c``
   * - G3
     - The counter placed by its data and hung on a copy-clock leaf afterwards could load
       that leaf with a long branch and eat the copy registers' hold from the ``axi_clk``
       configuration registers.
     - minor
     - The counter is placed beside the copy-clock leaf buffer nearest its loads and hung
       on it. The leaf's worst hold is timed before routing in both modes, on the placed
       and the start database, and the round stops on a loss of more than 2 ps.
     - the round's leaf hold check; sign-off's ``slack`` at FF in both modes; the clock
       report
   * - G4
     - The counter's output was expected to reach loads 150 um apart, beyond what a
       flip-flop drives within the slew limit.
     - minor
     - The queue's input and the ``STATUS`` read lie about 45 um apart in the built
       layout. Each counter bit drives them through an inverter of its own, and the
       nets are timed after routing.
     - sign-off's ``electrical`` and ``slack``
   * - G5
     - With numbers modulo 8 from 0 the eighth search reads 0, a ``START`` answered OKAY
       on the edge at which the ``clk`` reset asserts is dropped, and a DCI held on
       ``dci_ready`` across searches that find nothing can meet a later search of its
       number.
     - minor
     - Numbers run 1 to 7, 0 means only that no search has begun since the reset, and the
       processor takes every DCI of a search before it starts the seventh search after it.
     - the C-stepping testbench's search runs (run record "C-stepping of the released
       block, round 1")
   * - H1
     - Three more flip-flops in a chain change its length and, since each inverts, its
       inversion, while the chain table and a tester still expect the B-stepping's chain.
     - serious
     - The round writes the C-stepping's chain report. Chain 19 grows to 1,470 flip-flops
       and no longer inverts, as the Integration chapter states.
     - ``make scan-test-c`` against the round's chain report
   * - H2
     - The leaf's hold before routing is judged on parasitics estimated from placement,
       which read the routed clock trees far from sign-off, so the round could pass while
       sign-off's hold fails.
     - serious
     - The round's check compares the placed database with its start under the same
       estimate, and judges only the loss. The absolute judgment is sign-off's hold at FF
       in both modes on extracted parasitics, and a repair follows only if that fails.
     - sign-off's ``slack``; ``make hold-causes-c``
   * - H3
     - The change had no testbench patch when it was reviewed, so no rule of the search
       number was tested.
     - serious
     - The C-stepping testbench checks the number in every header and every ``STATUS``
       read, and adds the search, reset and held-DCI cases.
     - sign-off's ``bench`` and ``mutants`` on the patched RTL
   * - H4
     - The rule "before it starts search n + 7 (counted modulo 7)" reduces to n and cannot
       be checked.
     - minor
     - The Interface chapter now says the seventh search after it, which has the same
       number.
     - the testbench's held-DCI case
   * - H5
     - "The number stays 0" after a ``START`` on the reset's first edge is wrong when a
       search ran before: the number returns to 0 with the reset.
     - minor
     - Reworded in the Interface chapter.
     - the testbench's ``START``-into-reset case
   * - H6
     - The specification did not say which netlist the C-stepping is proved against and
       which database the 1% counts from.
     - minor
     - The specification's C-stepping chapter names the patched synthesis, the patched RTL
       and the B-stepping top as the base of the count and of the frozen table.
     - sign-off's ``equiv``, ``rtl`` and ``frozen``
   * - H7
     - Fill removed only at a site known in advance stops the round when a gate's target
       falls on a standard cell, and refill under names the base uses collides.
     - minor
     - As for G2, with refill under the change's prefix.
     - the round, DRC-clean, with no start cell moved
   * - H8
     - The Integration chapter had no C-stepping: no revision column, chain change or
       hand-off folder.
     - minor
     - Added.
     - ``make handoff`` (``build/handoff/c``)

One review also noted that a list size other than 8 changes the macro count. The design
keeps one path memory per path, so the block has 8 + 4 (``LIST_SIZE`` + 1) macros, which
is 32 at the list size of 5 set from the first synthesis (run record "List size from the
first synthesis").
