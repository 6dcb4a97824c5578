Interface
=========

This chapter gives what is seen at the ports and registers of ``pdcch_blind_decoder``
and of its partition ``polar_list_decoder``. It is complete enough to write a testbench
from. Bit 0 is the least significant bit of every field. Reserved bits read as 0 and are
ignored on write.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - core clock, 1.299 ns (1.250 ns in the B-stepping)
   * - ``rst_n``
     - in
     - reset of the ``clk`` domain, active low, synchronous to ``clk``
   * - ``axi_clk``
     - in
     - AXI4-Lite clock, ``clk`` divided by two outside the block, rising edges aligned
       with rising edges of ``clk``
   * - ``axi_rst_n``
     - in
     - reset of the ``axi_clk`` domain, active low, synchronous to ``axi_clk``

``rst_n`` must be held low for at least 8 ``clk`` cycles and ``axi_rst_n`` for at least
4 ``axi_clk`` cycles. Either reset can be asserted alone, at any time, and the two can
overlap in any way. Each reset is registered once at the top, and the domain is in reset
in every cycle in which that registered copy is asserted, so a domain enters reset one
cycle after its reset input is sampled low and leaves it one cycle after the input is
sampled high.

No handshake output completes a transfer at a clock edge at which the logic behind it is
in reset. ``llr_ready``, ``dci_valid``, ``s_axi_awready``, ``s_axi_wready``,
``s_axi_bvalid``, ``s_axi_arready`` and ``s_axi_rvalid`` are low in every cycle in which
their own domain is in reset. The partition's ``cand_ready`` and ``res_valid`` follow the
same rule with the partition's own registered copy of ``rst_n``.

A reset of the ``clk`` domain alone has these effects.

* The stored CORESET is discarded. Ingest waits for the next CORESET opener.
* A search in progress ends without a done event. Candidates inside the decoders and DCIs
  in the output queue are discarded, and a DCI whose beats were partly sent is cut off
  (the receiver sees ``dci_valid`` fall without ``dci_last``).
* ``BUSY`` and ``CORESET_READY`` read 0 while the ``clk`` domain is in reset and then
  follow their definitions. The ``STAT_*`` registers read 0 from the reset until the next
  search ends.
* A ``START`` whose search has not ended when the domain enters reset is lost with that
  search, and so is one accepted at the edge at which the domain enters reset. A search that
  ends at that edge, or one ``clk`` cycle before it, can lose its done event. In each case
  ``BUSY`` and ``DONE`` read 0 after the reset.
* A write to ``CONTROL`` with ``START`` set, while the ``clk`` domain is in reset, is
  answered with SLVERR and has no effect.
* The configuration registers keep their values.
* In the C-stepping, the search number returns to 0, and ``STATUS.SEARCH`` reads 0 while
  the domain is in reset and after it until the next accepted ``START`` is copied. The queue
  is emptied, so no DCI of an older number leaves after the reset.

A reset of the ``axi_clk`` domain alone has these effects.

* Every configuration register returns to its reset value.
* An AXI4-Lite transaction in progress is abandoned. The master must not expect its
  response. A ``START`` whose write completed in the cycle in which the domain enters
  reset is lost with its response.
* ``DONE`` is cleared.
* A search in progress goes on to its end with the configuration that it copied when it
  started, and its DCIs are sent on ``dci_*`` as usual. If the search ends while the
  ``axi_clk`` domain is in reset, its done event is not seen, so ``DONE`` stays 0.
* A CORESET being received goes on being received. Its geometry was copied at its opener.
* An opener accepted after the first ``axi_clk`` edge at which the domain is in reset,
  where the configuration registers take their reset values, or later but before
  ``CORESET_GEOMETRY`` is written again, finds ``N_RB`` = 0 and stores nothing. An earlier
  opener copies the geometry written before the reset.
* In the C-stepping, the search number keeps its value, and DCIs waiting on ``dci_ready``
  keep theirs.

No reset, of one side or of both, ever creates or repeats a start command or a done event.

LLR ingest
----------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``llr_valid``
     - in
     - a beat is offered
   * - ``llr_ready``
     - out
     - the beat is accepted at a rising edge of ``clk`` where both are high
   * - ``llr_data[63:0]``
     - in
     - the beat

A beat holds ten 6-bit LLRs in two's complement, LLR ``j`` (``j`` = 0 to 9) in bits
``6j+5`` to ``6j``, and a symbol code in bits 63 to 60. A positive LLR favours bit 0. The
code ``100000`` (-32) is taken as -31. A symbol code of 15 marks an opener, a beat that
starts a new CORESET and whose LLR bits are ignored. Codes 0 to 13 give the OFDM symbol
of the slot that the beat belongs to. Code 14 is reserved and the beat is dropped.

The demapper sends, for each symbol of the slot from symbol 0 on, the data resource
elements of the CORESET's resource blocks in increasing subcarrier order, two LLRs per
resource element. The DM-RS resource elements (subcarriers 1, 5 and 9 of each resource
block) are not sent. A resource block therefore carries 18 LLRs, and LLR ``18 r + 2 e + q``
of a symbol is bit ``q`` of data resource element ``e`` of the CORESET's resource block
``r``. Every symbol starts with a new beat, and the last beat of a symbol is padded with
LLRs that are ignored. A symbol of ``N_RB`` resource blocks takes
``W = ceil(18 N_RB / 10)`` beats.

At an opener the ingest copies ``CORESET_GEOMETRY`` (``N_RB``, CORESET symbol count ``S``
and first CORESET symbol ``F``, which is the length of the LTE control region) and
restarts its count. An opener that finds ``S`` = 0 or ``N_RB`` outside 6 to 275 stores
nothing, and the beats that follow are dropped until the next opener. After an opener,
beats with a symbol code below ``F`` lie in the LTE control region and are dropped, and so
are beats with a code of ``F + S`` or more. The beats of symbol ``F + s`` are stored in
order at words ``s W`` to ``s W + W - 1`` of the CORESET buffer. A beat beyond the ``W``
of its symbol is dropped. The CORESET is complete at the edge that accepts the last of its
``S W`` beats. ``llr_ready`` is low in every cycle from that edge to the edge at which the
search of that CORESET ends, which releases the CORESET, so a later ``START`` waits for
the next one. Beats that arrive before the first opener, or after a search has ended and
before the next opener, are accepted and dropped. A new opener before the CORESET is
complete discards the beats stored so far and starts again.

``llr_ready`` is high in all other cycles outside reset, so the ingest accepts one beat
per cycle. It never depends on ``llr_valid`` in the same cycle.

Beats of different CORESET symbols may arrive interleaved, and each symbol's beats are
stored in the order in which they arrive. The search uses the ``N_RB`` and ``S`` that the
stored CORESET's opener copied, whatever ``CORESET_GEOMETRY`` holds when ``START`` is
written.

DCI output
----------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``dci_valid``
     - out
     - a beat is offered; once raised it stays high with stable data until accepted,
       except in reset
   * - ``dci_ready``
     - in
     - the beat is accepted at a rising edge of ``clk`` where both are high
   * - ``dci_data[63:0]``
     - out
     - the beat
   * - ``dci_last``
     - out
     - the beat is the last of its DCI

Each DCI whose CRC matched one of its candidate's RNTIs is sent as a header beat followed
by ``ceil(A / 64)`` payload beats, where ``A`` is its payload size in bits (12 to 140).
Payload bit ``a_i`` of TS 38.212 section 7.3.1 is bit ``i mod 64`` of payload beat
``floor(i / 64)``, and the bits above ``a_{A-1}`` in the last beat are 0. DCIs leave in
the order in which their decoders finished, which is not the candidate order. The output
register holds one beat, so ``dci_valid`` is low for at least one cycle after each beat
that is taken, and the port passes at most one beat every two cycles.

The result queue holds four DCI beats and the output register one. A failed result takes
no place in the queue, but like a passing one it is taken from its decoder only while the
queue has a free place. A search ends only when the result of its last decode has entered
the queue, so while ``dci_ready`` is held low a search stalls once the queue is full and
another result, passing or failed, is due, and ``DONE`` waits with it.

.. list-table:: DCI header beat
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - candidate tag (see below)
   * - 23:16
     - first CCE of the candidate
   * - 39:24
     - RNTI that matched
   * - 42:40
     - index of that RNTI in the candidate's RNTI list
   * - 50:43
     - payload size ``A``
   * - 52:51
     - decoder that decoded it
   * - 55:53
     - ``SEARCH``, number of the search that decoded the candidate (C-stepping; reserved and
       0 in the base and the B-stepping), see "Search number"
   * - 63:56
     - reserved

.. list-table:: candidate tag
   :header-rows: 1

   * - bits
     - field
   * - 2:0
     - candidate index ``m`` within its aggregation level
   * - 5:3
     - aggregation level code: 0 to 4 for 1, 2, 4, 8 and 16 CCEs
   * - 7:6
     - search space index
   * - 8
     - DCI size index (0 for ``SIZE_A0``, 1 for ``SIZE_A1``)
   * - 15:9
     - reserved

AXI4-Lite slave
---------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``s_axi_awvalid``
     - in
     - write address valid
   * - ``s_axi_awready``
     - out
     - write address accepted
   * - ``s_axi_awaddr[11:0]``
     - in
     - write byte address
   * - ``s_axi_wvalid``
     - in
     - write data valid
   * - ``s_axi_wready``
     - out
     - write data accepted
   * - ``s_axi_wdata[31:0]``
     - in
     - write data
   * - ``s_axi_wstrb[3:0]``
     - in
     - byte lanes written
   * - ``s_axi_bvalid``
     - out
     - write response valid
   * - ``s_axi_bready``
     - in
     - write response taken
   * - ``s_axi_bresp[1:0]``
     - out
     - OKAY (0) or SLVERR (2)
   * - ``s_axi_arvalid``
     - in
     - read address valid
   * - ``s_axi_arready``
     - out
     - read address accepted
   * - ``s_axi_araddr[11:0]``
     - in
     - read byte address
   * - ``s_axi_rvalid``
     - out
     - read data valid
   * - ``s_axi_rready``
     - in
     - read data taken
   * - ``s_axi_rdata[31:0]``
     - out
     - read data
   * - ``s_axi_rresp[1:0]``
     - out
     - always OKAY (0)

The slave follows AXI4-Lite on ``axi_clk``, with 12-bit addresses and 32-bit data. It
handles one write and one read at a time, each independently of the other.

* ``s_axi_awready`` and ``s_axi_wready`` are high together for one cycle. They rise after
  an edge at which ``s_axi_awvalid`` and ``s_axi_wvalid`` are both high and no write
  response is waiting, or the waiting one is taken at that edge (``s_axi_bready`` high).
  ``s_axi_bvalid`` rises after the write handshake and stays high until ``s_axi_bready``.
* ``s_axi_arready`` is high for one cycle. It rises after an edge at which
  ``s_axi_arvalid`` is high and no read response is waiting, or the waiting one is taken
  at that edge. ``s_axi_rvalid`` and ``s_axi_rdata`` follow the read handshake and stay
  until ``s_axi_rready``.
* The address and data are taken at the edge at which the slave raises its ready, so the
  master must hold them stable from valid to the handshake, as AXI requires.
* A write takes effect at the edge of its handshake. A read returns the registers as they
  are just before the edge of its handshake.

Write strobes are honoured byte by byte on the read-write registers. Writes to the
read-only registers and to addresses that name no register are ignored, and such
addresses read 0. Address bits 1 and 0 are ignored, and no address aliases another.
``s_axi_bresp`` is OKAY except where the text below says SLVERR.

.. list-table:: registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ``ID``
     - RO
     - 0x5044_4344
     - fixed identification
   * - 0x004
     - ``CONTROL``
     - WO
     - 0
     - bit 0 ``START``: writing 1 starts a search; reads 0
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``BUSY``, bit 1 ``CORESET_READY``, bit 2 ``DONE``, bits 5:3 ``SEARCH``
       (C-stepping; reserved and 0 in the base and the B-stepping), see "Search number"
   * - 0x010
     - ``CORESET_GEOMETRY``
     - RW
     - 0
     - bits 8:0 ``N_RB`` (6 to 275), bits 10:9 ``S`` (1 to 3), bits 12:11 ``F`` (0 to 3)
   * - 0x014
     - ``CORESET_MAPPING``
     - RW
     - 0
     - bit 0 interleaved, bits 2:1 bundle size code (0: 2, 1: 3, 2: 6 REGs), bits 4:3
       interleaver rows code (0: 2, 1: 3, 2: 6), bits 13:5 ``n_shift`` (0 to 274), bits
       17:14 CORESET id ``p`` (0 to 15)
   * - 0x018
     - ``SLOT``
     - RW
     - 0
     - bits 6:0 slot number ``n`` within the frame (0 to 79)
   * - 0x01C
     - ``SCRAMBLING``
     - RW
     - 0
     - bits 15:0 ``n_ID`` (``pdcch-DMRS-ScramblingID``, or the cell identity)
   * - 0x020
     - ``C_RNTI``
     - RW
     - 0
     - bits 15:0 C-RNTI, used by the UE-specific hash and scrambling
   * - 0x030 to 0x03C
     - ``RNTI_PAIR0`` to ``RNTI_PAIR3``
     - RW
     - 0
     - RNTI ``2i`` in bits 15:0 and RNTI ``2i+1`` in bits 31:16 of ``RNTI_PAIRi``
   * - 0x040 + 0x10 s
     - ``SS_CONFIG`` (s = 0 to 3)
     - RW
     - 0
     - bit 0 enable, bit 1 UE-specific (else common), bit 2 scrambled with C-RNTI and
       ``n_ID`` (else with ``n_RNTI`` = 0 and ``n_ID``), bits 17:3 candidate counts for
       aggregation levels 1, 2, 4, 8 and 16, three bits each from bit 3 (codes 0 to 6 mean
       that many candidates, 7 means 8), bits 25:18 RNTI mask (bit ``k`` monitors RNTI
       ``k``)
   * - 0x044 + 0x10 s
     - ``SS_SIZES`` (s = 0 to 3)
     - RW
     - 0
     - bits 7:0 ``SIZE_A0``, bits 15:8 ``SIZE_A1``: DCI payload sizes (12 to 140; 0 means
       no such size)
   * - 0x080
     - ``STAT_CANDIDATES``
     - RO
     - 0
     - bits 9:0, decodes in the last search that ended, one for each candidate and
       DCI size
   * - 0x084
     - ``STAT_DCIS``
     - RO
     - 0
     - bits 9:0, DCIs found in the last search that ended
   * - 0x088
     - ``STAT_SEARCH_CYCLES``
     - RO
     - 0
     - ``clk`` cycles of the last search that ended, saturating at 2^32 - 1: from the
       cycle that begins one ``clk`` edge after the later of the configuration copy (one
       ``clk`` cycle after the ``START``'s write handshake) and the edge that accepts the
       CORESET's last beat, to the cycle that ends at the edge at which the search ends,
       both counted
   * - 0x08C
     - ``STAT_DECODE_MAX``
     - RO
     - 0
     - bits 11:0, most decode cycles that one candidate took in the last search that
       ended, 0 if the search decoded no candidate

``BUSY`` is high from a ``START`` that was accepted to the end of its search, and stays
high until the search's done event has set ``DONE``, so a read never finds ``BUSY`` and
``DONE`` both low after a search that ended normally. When a reset of the ``axi_clk``
domain loses the done event, ``BUSY`` falls as it would have with the event, and ``DONE``
stays 0. ``CORESET_READY`` is set at the edge that accepts a CORESET's last beat and
cleared at the edge at which its search ends. Both belong to the ``clk`` domain, as do the
``STAT_*`` registers. ``DONE`` belongs to the ``axi_clk`` domain. It is
set by the done event that the ``clk`` domain raises when a search ends, and cleared by
the next accepted ``START`` and by a reset of the ``axi_clk`` domain.

``START`` is taken from byte lane 0, so a write without ``s_axi_wstrb[0]`` does nothing
and is answered with OKAY. A write to ``CONTROL`` with ``START`` set is accepted, with
OKAY, when the ``clk`` domain is out of reset and ``BUSY`` is low. It is refused with
SLVERR, and has no effect, while ``BUSY`` is high or the ``clk`` domain is in reset. Both
conditions are judged as a read at the handshake's edge would find them, so a ``START``
whose handshake is at the edge at which the ``clk`` domain leaves reset is refused. An
accepted ``START`` makes the ``clk`` domain copy every configuration register one ``clk``
cycle after the write handshake. From the first read whose handshake comes after that of
the ``START``, ``BUSY`` reads 1 and ``DONE`` 0 until the search ends.

The search begins once the copy is made and a complete CORESET is stored, so a ``START``
may come before the CORESET's last beat, and a ``START`` written while no CORESET is
stored waits, with ``BUSY`` at 1, for the next one. A search covers search spaces 0 to 3
in order, and within each the aggregation levels in increasing order, the candidates in
increasing ``m`` and the DCI sizes in increasing index. A search ends when every candidate
has been decoded and its result has reached the output queue. The DCIs that it found may
still be waiting on ``dci_ready`` then.

Search number
~~~~~~~~~~~~~

The C-stepping numbers the searches, so that the processor can tell one search's DCIs from
the next one's without counting beats against ``STAT_DCIS``. The base and the B-stepping
have no search number: bits 55:53 of a DCI header and bits 5:3 of ``STATUS`` are reserved
and 0 there.

* A 3-bit search number in the ``clk`` domain is 0 after a reset of that domain. It steps
  in the ``clk`` cycle in which an accepted ``START``'s configuration is copied, from 0 or 7
  to 1 and otherwise by one. Search numbers therefore run from 1 to 7, the eighth search
  after a reset is search 1 again, and 0 means only that no search has begun since the
  ``clk`` domain's reset.
* Each DCI header carries in bits 55:53 the number of the search that decoded its
  candidate. The number is written into the header as the header enters the result queue.
  Every result of a search has entered the queue before the search ends, and the next
  copy comes only after a later ``START`` has been accepted, so a DCI keeps the number of
  its own search when it leaves after the next search has started.
* ``STATUS`` bits 5:3 give the number of the search that the last copied ``START`` began.
  They are read like ``BUSY`` and ``CORESET_READY``: 0 while the ``clk`` domain is in
  reset, and from the first read whose handshake comes after that of an accepted
  ``START``, the new number.
* A ``START`` refused with SLVERR never steps the number. A ``START`` whose write
  handshake falls on the edge at which the ``clk`` domain enters reset is answered with
  OKAY but dropped by the ``clk`` side, so the number returns to 0 with the reset and stays
  there, and ``BUSY`` reads 0.
* A reset of the ``axi_clk`` domain alone leaves the number and the waiting DCIs as they
  are. A reset of the ``clk`` domain alone returns the number to 0 and empties the queue.
* A number tells searches apart only within seven in a row. The processor must take every
  DCI of a search before it starts the seventh search after it, which has the same number.
  A search that finds nothing adds no DCI, so without that rule a DCI held by a low
  ``dci_ready`` could wait through seven searches and meet a later search of the same
  number.
* No port, pin, clock, mode, reset length or port budget changes.

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``scan_en``
     - in
     - 1 shifts every chain, 0 in functional mode
   * - ``scan_in[19:0]``
     - in
     - chain inputs
   * - ``scan_out[19:0]``
     - out
     - chain outputs

Chains 0 to 15 are those of the partitions (chain ``4 d + c`` is chain ``c`` of
``u_decoder{d}``), chain 16 holds the ``axi_clk`` registers and chains 17 to 19 the top's
``clk`` registers. Scan flip-flops of ASAP7 pass their inverted output along the chain,
so a chain of odd length inverts its data. The length of each chain is given in the
Integration chapter, section Scan. In the RTL the scan outputs are tied low.

Partition ports
---------------

.. list-table:: ports of ``polar_list_decoder``
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - the top's ``clk``
   * - ``rst_n``
     - in
     - the top's registered ``rst_n``, active low, registered once more inside
   * - ``cand_valid``
     - in
     - a candidate beat is offered
   * - ``cand_ready``
     - out
     - the beat is accepted at a rising edge of ``clk`` where both are high
   * - ``cand_data[63:0]``
     - in
     - the beat
   * - ``cand_last``
     - in
     - the beat is the last of its candidate
   * - ``res_valid``
     - out
     - a result beat is offered; once raised it stays high with stable data until
       accepted, except in reset
   * - ``res_ready``
     - in
     - the beat is accepted at a rising edge of ``clk`` where both are high
   * - ``res_data[63:0]``
     - out
     - the beat
   * - ``res_last``
     - out
     - the beat is the last of its result
   * - ``scan_en``
     - in
     - 1 shifts every chain, 0 in functional mode
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - chains 0 to 3, all on ``clk``; in the RTL ``scan_out`` is tied low

Every port except the scan ports is registered inside the partition. Because ``rst_n`` is
registered once more, the partition enters and leaves reset one cycle after the top's
``clk`` domain, and ``cand_ready`` and ``res_valid`` are low in every cycle in which the
partition is in reset. The top's own handshake outputs toward a partition (``cand_valid``
and ``res_ready``) are low while the top's ``clk`` domain is in reset, so no transfer
between the levels completes while either side is in reset.

A candidate is three header beats and ``N / 8`` LLR beats, ``cand_last`` on the last.

.. list-table:: candidate header beat 0
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - tag
   * - 23:16
     - first CCE
   * - 33:24
     - mother code length ``N`` (128, 256 or 512)
   * - 41:34
     - ``K``, payload and CRC bits (36 to 164)
   * - 52:42
     - rate-matched length ``E`` (108 to 1728)
   * - 56:53
     - RNTI count (1 to 8)
   * - 63:57
     - reserved

Header beats 1 and 2 hold the RNTIs, four in each, RNTI ``k`` in bits ``16 (k mod 4) + 15``
to ``16 (k mod 4)`` of beat ``1 + floor(k / 4)``. RNTIs beyond the count are 0.

LLR beat ``b`` holds mother code positions ``8b`` to ``8b + 7``. Position ``8b + i`` has
its LLR in bits ``7i + 6`` to ``7i``, in two's complement from -63 to 63, and bit
``56 + i`` is 1 when the position is in the information set (payload or CRC bit) and 0
when it is frozen.

The partition loads one candidate into one half of its channel buffer while it decodes
the candidate in the other half. Its beats pass through an input queue of two beats.
``cand_ready`` is registered and never depends on ``cand_valid`` in the same cycle. It is
high while the input queue has room, which includes the cycles in which both halves hold
candidates, so the partition then takes the first two beats of a third candidate into the
queue and holds ``cand_ready`` low until the decode in progress releases its half. A decode
releases its half once its result has been selected, before the result's header is
offered, so a result waiting on ``res_ready`` does not keep the next candidate from
starting. While a half is free, the partition takes one beat per cycle.

A result is a header beat, followed for a passing result by ``ceil(A / 64)`` payload beats
in the layout of the DCI output. ``res_last`` marks the last beat, which is the header
alone for a failed result. The partition returns exactly one result for each candidate,
in the order in which it received them, and can pass a result beat in every cycle.

.. list-table:: result header beat
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - tag
   * - 23:16
     - first CCE
   * - 24
     - pass: an unmarked path matched one of the RNTIs (the RNTI fields below are 0 in a
       failed result)
   * - 27:25
     - index of the RNTI that matched
   * - 43:28
     - RNTI that matched
   * - 51:44
     - payload size ``A`` = ``K`` - 24
   * - 63:52
     - decode cycles, saturating at 4095, as the chapter Candidate processing and decoding
       defines them (section Decode cycles): to the cycle in which the header enters the
       port register, one cycle before ``res_valid`` shows it, with any wait for
       ``res_ready`` included

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one register, buffer or
decoder. The cases that involve a reset are given in `Clocks and resets`_.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - A read and a write of one register, handshakes at the same edge
     - The read returns the value from before the write.
   * - A configuration write while a search runs
     - Only the next search sees it.
   * - A write of ``CORESET_GEOMETRY`` and an opener
     - The opener copies the geometry as it stands just before the edge at which the opener
       is accepted, so a write whose handshake is at that edge reaches only the next
       opener.
   * - ``START`` and configuration writes
     - The slave cannot complete another write before the copy is made, so the copy holds
       every write whose handshake came before that of the ``START`` and none after it.
   * - ``START`` while ``BUSY`` is 1, because a search runs or its done event has not yet
       set ``DONE``
     - SLVERR, and nothing changes. A ``START`` therefore never meets the done event on
       ``DONE``.
   * - ``START`` before the CORESET is complete, or a new opener after ``START``
     - The search waits for the last beat of the CORESET being received, and an opener
       before that beat restarts the CORESET that the search will use.
   * - An LLR beat while a stored CORESET waits for its search or is searched
     - ``llr_ready`` is low, and the beat waits until the search of that CORESET ends.
   * - The end of a search and reads of ``STATUS`` and ``STAT_*``
     - The ``STAT_*`` registers take the search's figures at the ``clk`` edge at which it
       ends. ``BUSY`` falls and ``DONE`` rises together at the next ``axi_clk`` edge, so a
       read that finds ``DONE`` at 1 also finds the ``STAT_*`` of that search.
   * - A candidate ready for dispatch while decoders are busy
     - The dispatcher sends each whole candidate to a decoder whose ``cand_ready`` was
       high in the cycle before, searching in round-robin order from the decoder after the
       last one chosen (decoder 0 after a reset of the ``clk`` domain). A decoder keeps
       ``cand_ready`` high while its input queue has room, also while both of its halves
       hold candidates, so a candidate can wait there for the end of that decoder's decode
       while another decoder is idle.
   * - A candidate beat arriving while the partition finishes a decode
     - The beat loads the free half, and the finishing decode releases the other, so the
       two do not interact and their order is free.
   * - Results of several decoders waiting at once
     - The result queue takes one whole result at a time, in round-robin order from the
       decoder after the last one served (decoder 0 after a reset of the ``clk`` domain).
       DCIs leave in the order in which their results were taken, and the header names the
       decoder.
   * - The result queue filling while it sends a beat
     - Both happen in the same cycle. When the queue is full it takes no beat in that
       cycle, and the waiting beat enters in the next one. No beat is lost or repeated.
