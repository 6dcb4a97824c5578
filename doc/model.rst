Reference model
===============

The reference model is a Python 3.11 package in ``model/`` that needs only numpy. Given the
register writes and the ingest beats of one CORESET, it returns every decode of the search in
search order, each with its result, exactly as the chapter on candidate processing and decoding
defines them. The testbenches do not run it. They read the vector files that it writes to
``tests/cases/``, so the RTL is checked against the model without a Python interface in the
simulator. The package also holds the transmitter that builds those vectors, the model's own
self-tests and three studies.

.. list-table::
   :header-rows: 1

   * - module
     - contents
   * - ``tables.py``
     - interleaving pattern, sub-block interleaver pattern and reliability sequence of
       TS 38.212, CRC-24C generator, hashing and Gold-sequence constants
   * - ``polar.py``
     - CRC, running-parity contributions, Gold sequence, mother code length, rate-matching
       maps, information set, polar transform
   * - ``registers.py``
     - register map, search-space and CORESET configuration, register writes in both
       directions
   * - ``transmitter.py``
     - DCI encoding, scrambling, resource-element mapping, channel and quantisation, ingest
       beats
   * - ``receiver.py``
     - ingest, search order and hashing, candidate extraction, descrambling, rate recovery
   * - ``decoder.py``
     - list decoder
   * - ``beats.py``, ``vectors.py``
     - partition beats, DCI words, readers of the vector files
   * - ``make_cases.py``
     - the vector generator
   * - ``study_bler.py``, ``study_false_alarm.py``, ``study_schedule.py``
     - the studies below
   * - ``test_model.py``
     - self-tests

Commands are run from the repository root.

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``python3 -m model.make_cases``
     - rewrites every file in ``tests/cases/`` (about 12 s)
   * - ``python3 -m model.make_cases --output DIR``
     - writes them to ``DIR`` instead, to compare with the committed files
   * - ``python3 -m model.test_model``
     - runs the self-tests (about 30 s), which also follow the conventions of pytest
   * - ``make studies``
     - runs the three studies below as recorded, with three worker processes, into
       ``build/studies/`` (about 52 min)
   * - ``python3 -m model.study_bler``
     - block error rate against LLR width (``--sizes`` selects the ``K``, ``--blocks``,
       ``--list-size`` and ``--processes`` set the run)
   * - ``python3 -m model.study_false_alarm``
     - false-alarm rate on noise candidates (``--decodes``, ``--list-size`` and
       ``--processes`` set the run)
   * - ``python3 -m model.study_schedule``
     - decode cycles of the planned schedule (a few seconds)

Transmitter
-----------

A DCI of ``A`` payload bits is encoded as TS 38.212 section 7.3 describes: CRC-24C over 24
ones and the payload, the RNTI on the last 16 CRC bits, the interleaver of section 5.3.1.1,
the information set and polar transform of section 5.3.1.2, then sub-block interleaving and
bit selection (section 5.4.1). The bits are scrambled with the Gold sequence of TS 38.211
section 7.3.2.3 and mapped to QPSK. The candidate's resource elements are found from its
CCEs through the REG bundles (section 7.3.2.2) and sorted by symbol and then by subcarrier,
skipping the DM-RS subcarriers 1, 5 and 9 of every resource block. This mapping is written
from the resource-element coordinates, independently of the receiver's extraction, and a
self-test compares the two at every aligned CCE of nine geometries.

Each resource element of the CORESET receives complex Gaussian noise of variance ``N0`` for
unit symbol energy. Unused elements carry noise only, and a DCI can be sent with a gain
relative to the others. The demapper's LLR of each QPSK component ``y`` is
``2 sqrt(2) y / N0``, multiplied by 4, rounded and clipped to -31 and 31, so one LSB is a
quarter of a natural LLR unit. This scale drives the decoder into saturation more often than
the scale that the first study recommends, which suits bit-exact tests. The beats follow the
ingest layout: an opener, ``W`` beats for each LTE control symbol below ``F`` if asked for,
then ``W`` beats for each CORESET symbol with the last one padded.

Receiver model
--------------

The receiver follows the chapter on candidate processing and decoding step by step. The
ingest keeps its own count of beats per symbol and drops the beats that the interface
chapter drops. The search walks the search spaces, levels, candidates and sizes in search
order, extracts each candidate's ``E`` LLRs through the chapter's REG numbering, descrambles
them, and recovers the ``N`` decoder LLRs with the saturating accumulator. The decodes of
one search that share ``N``, ``K`` and ``E`` are decoded together.

The decoder holds, for every candidate of a batch and every path slot, the internal LLRs of
each stage and the left partial sums of each stage as numpy arrays. At every information or
CRC bit the children are ranked by the key ``metric * 2 LIST_SIZE + c``, which orders them
by metric and then by child index exactly as the chapter's rank does, and every per-path
array is reordered by the parent of each new slot. A subtree whose leaves are all frozen is
evaluated in one pass, because its partial sums are all 0 and its costs only add, so the
saturating metric gives the same value. A plain rewrite of the decoding rules, one path at a
time and without either shortcut, is kept in the self-tests and gives the same results on
noisy, noise-only, all-zero, tied and saturated inputs.

The decoder takes the list size, the LLR width and the metric width as parameters (5, 7 and
12 bits in the block). For the studies, a width ``w`` saturates decoder LLRs at
``2^(w-1) - 1`` and the rate-recovery accumulator at ``2^w - 1``, which is 63 and 127 at 7
bits. With 6-bit ingest LLRs and at most four contributions a position, the accumulator
reaches 124 and never saturates in the block.

Self-tests
----------

``test_model.py`` checks the following.

* The three tables are permutations, the reliability sequence starts and ends with its known
  entries and never ranks a position above one with an added 1 bit, and for every ``K`` from
  36 to 164 each CRC bit follows every payload bit it depends on, with the 16 masked bits
  last.
* The CRC agrees with polynomial division (a single 1 gives 0xB2B117), a message followed by
  its CRC leaves no remainder, and the RNTI masks only the last 16 bits.
* The Gold sequence is linear in its initial state, the register writes read back, and the
  UE-specific hash changes with the slot.
* Every information set has ``K`` positions, and encoding then decoding at 20 dB returns the
  DCI for every ``(K, E)`` pair that the block can see and for the ``N`` = 64 codes of the
  decoder vectors.
* The transmitter's mapping agrees with the receiver's extraction, and ingest beats round
  trip to the stored words, with -32 read as -31.
* The batch decoder agrees with the plain rewrite, and every vector file in ``tests/cases/``
  is reproduced by the model from its own register writes, beats and candidate beats.

Test vectors
------------

Every file starts with the comment ``// generated by model/make_cases.py, do not edit`` and
a second comment that describes it and gives its counts. A testbench reads it with
``$readmemh`` into ``logic [63:0] words [0:16383]``. Files of the top hold one scenario.

.. list-table:: scenario file (``tests/cases/<name>.hex``)
   :header-rows: 1

   * - words
     - contents
   * - 0
     - ``{16'h5043, R[15:0], B[15:0], D[15:0]}``: register writes, ingest beats and
       expected DCIs
   * - 1
     - ``{STAT_CANDIDATES[31:0], STAT_DCIS[31:0]}`` expected after the search
   * - next ``R``
     - ``{20'b0, address[11:0], data[31:0]}``, the configuration, without the ``START`` write
   * - next ``B``
     - ingest beats in order, opener first
   * - next
     - for each expected DCI, its header beat with bits 52:51 (decoder) at 0, then its
       ``ceil(A / 64)`` payload beats
   * - last
     - ``64'hFFFFFFFFFFFFFFFF``

The register writes must complete before the first beat, because the ingest copies
``CORESET_GEOMETRY`` at the opener. The DCIs are listed in search order, while the block
sends them in completion order, so a testbench matches them by tag and ignores the decoder
field. ``STAT_CANDIDATES`` is taken to count decodes, one for each candidate and DCI size.

.. list-table:: decoder file (``tests/cases/decoder_<name>.hex``)
   :header-rows: 1

   * - words
     - contents
   * - 0
     - ``{16'h4443, 32'b0, C[15:0]}``, the number of candidates
   * - for each candidate
     - ``{32'b0, candidate beats[15:0], result beats[15:0]}``, the candidate's beats in the
       partition format (three header beats and ``N / 8`` LLR beats), then its expected
       result beats, with the decode-cycle field (bits 63:52) of the header at 0
   * - last
     - ``64'hFFFFFFFFFFFFFFFF``

A failed result has 0 in its RNTI-index and RNTI fields. The results come back in candidate
order, as the partition returns them.

.. list-table:: scenario files
   :header-rows: 1

   * - file
     - covers
   * - ``quick``
     - 6 RBs, one symbol, one candidate with its DCI, for the reset tests
   * - ``geometry_rb6_s1_f1``
     - one CCE seen by a common and two UE-specific candidates, so one DCI is found three
       times
   * - ``geometry_rb6_s2_f2``, ``geometry_rb6_s3_f3``
     - 6 RBs interleaved with bundles of 2 and 3 REGs
   * - ``geometry_rb48_s1_f1``, ``geometry_rb48_s2_f2``, ``geometry_rb48_s3_f3``
     - 48 RBs interleaved, levels 1 to 16
   * - ``geometry_rb48_s2_f1``
     - 48 RBs over two symbols, not interleaved
   * - ``geometry_rb275_s1_f1``, ``geometry_rb275_s2_f2``, ``geometry_rb275_s3_f3``
     - 275 RBs with 45, 91 and 137 CCEs, F from 1 to 3, a DCI at every level in the last
   * - ``interleave_b2_r2``, ``interleave_b3_r3``, ``interleave_b6_r3``, ``interleave_b6_r6``
     - the remaining bundle sizes and row counts, ``n_shift`` up to 274, F = 0 in the last
   * - ``search_spaces``
     - common and UE-specific spaces, scrambled with the C-RNTI or not, space 1 disabled, a
       space with only ``SIZE_A1``
   * - ``hash_slot7``, ``hash_slot42``
     - one UE-specific space in two slots, with its DCIs at different CCEs
   * - ``rnti_list``
     - eight candidates, each with another RNTI of a list of eight
   * - ``rnti_turn0`` to ``rnti_turn2``
     - one candidate carrying each RNTI of the list of mask 0xA4 in turn (list index 0 to 2,
       register index 2, 5 and 7)
   * - ``rnti_halves``
     - four DCIs of RNTIs 4 to 7 of a list of eight, found again in a second space, each
       followed by candidates whose list has four RNTIs, so that every decoder loads a short
       list while it decodes a long one
   * - ``other_handsets``
     - DCIs masked with an RNTI outside the list, or scrambled with another C-RNTI, which
       give no output, beside one DCI of ours
   * - ``noise_only``
     - 48 decodes of noise with eight RNTIs each, no output
   * - ``two_sizes``
     - two DCI sizes in each of two spaces, DCIs of both sizes
   * - ``low_snr``
     - 16 DCIs near the error-rate knee of their level, of which 8 are found, two behind a
       marked path
   * - ``knee_slots``
     - 22 DCIs near the knee at levels 1, 2 and 4, of which 13 are found, ten of them by a
       path that held the second list slot at some selection
   * - ``punctured_n128``
     - a level-8 DCI, whose repetition fills every accumulator word, then six level-1 DCIs
       with 20 punctured positions, whose LLRs must be 0 and not what the accumulator held
   * - ``sustained``
     - 4 spaces of 8 candidates at levels 4, 8 and 16, sizes of 140 and 132 bits, 192
       decodes with ``N`` = 512
   * - ``ingest_drop``
     - beats before the opener, a CORESET abandoned by a new opener, LTE beats, an extra
       beat beyond ``W``, a beat with code 14, -32 codes, junk in the opener and padding

.. list-table:: decoder files
   :header-rows: 1

   * - file
     - covers
   * - ``decoder_n64`` to ``decoder_n512``
     - each ``N`` with ``K`` from 36 to the largest that fits, puncturing, shortening and
       repetition, clean, noisy and noise-only candidates, RNTI lists of 1 to 8
   * - ``decoder_rnti_lists``
     - a match at the last entry of lists of 1 to 8, a DCI for an RNTI outside the list, and
       a list that holds one RNTI twice
   * - ``decoder_noise``
     - noise with eight RNTIs, decodes that stop early and decodes that reach the last bit
   * - ``decoder_early_stop``
     - four stops, from the earliest to the latest, of 1,500 decodes near the knee
   * - ``decoder_list_order``
     - results taken behind marked paths and behind unmarked paths of another RNTI, failures
       that reach the last bit, and results from the first path
   * - ``decoder_ties``
     - erased LLRs where the opposite tie order changes the result, and all-zero and all -63
       candidates
   * - ``decoder_slots``
     - 118 passing decodes near the knee at N = 256 and 512, chosen so that the winning path
       came through every move of a child to a slot at a selection, up to twice a move

Several scenarios find one DCI in two candidates. Besides candidates of two spaces on the
same CCEs, a level-8 candidate that starts at the first CCE of a level-16 DCI can decode it,
because both levels repeat the mother code and start the scrambling sequence at the same
LLR. The model reports both, and so must the block.

The ``N`` = 64 candidates carry ``E`` = 108 in their header. The top never produces ``N`` =
64, because ``E`` is at least 108 and ``K`` at least 36, so those candidates are built with
the mother code forced to 64 and repetition rate matching.

The ``sustained`` scenario measures cycles per candidate. Of its 192 decodes, 17 reach the
last bit and the others stop early. The checked CRC bits lie late in the interleaved order
for ``K`` near 164, so the stops come between leaves 383 and 495 of 512, and an average
decode takes 86% of the cycles of a full one (see the schedule study).

The list-8 derivative's vectors in ``tests/cases/l8`` come from the same scenarios and
seeds at a list size of 8 (``make cases``), so their outcomes follow the larger list. Two
scenarios differ beyond that. ``knee_slots`` gains 10 DCIs, one in its second space and
nine in two more UE-specific spaces, and ``knee_copies`` 5 DCIs in a fourth space, all in
CCEs that the other DCIs leave free. Their payloads have seeds of their own, so the other
DCIs are drawn as at list 5. The seeds of the DCIs that the dispatcher hands to the fourth
decoder were chosen by a search that decoded each candidate with a fault of one path of that
decoder built in and kept the seeds whose result header or payload changed, since the top's
testbench at list 8 missed two such faults without them.

Studies
-------

The figures below are results of the model at the list size of the block (5), not of the
RTL. They come from ``make studies`` (run record "Reference model studies at list size 5"),
which pins the trial counts, runs three worker processes with one numpy thread each and
gives every point and shape its own seed, so the figures do not depend on the process
count. With ``--list-size 8`` and the earlier trial counts the same scripts reproduce the
figures of the list-8 runs exactly.

Block error rate against LLR width
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``python3 -m model.study_bler`` decodes 200,000 blocks at each point with one RNTI, and
gives the block error rate. Each block is received once and decoded in every column, so
the columns differ only by quantisation. A column names the quantiser scale in steps per
natural LLR unit (the 6-bit ingest LLR saturates at 31 steps) and the decoder width. The
reference feeds a 16-bit decoder from a channel quantised at 64 steps and not clipped, so it
shows the whole quantisation loss. The 95% interval of a rate lies within about 4% of it
near 1e-2, 10% at 2e-3 (363 errors) and 20% at 5e-4 (95 errors).

===  ===  ==========  ===============  ===============  ================  ===============  ===============  =========
K    E    Es/N0 (dB)  scale 4, 7 bits  scale 4, 8 bits  scale 4, 10 bits  scale 2, 7 bits  scale 2, 8 bits  reference
===  ===  ==========  ===============  ===============  ================  ===============  ===============  =========
164  432  -1.0        0.472675         0.472665         0.472665          0.487040         0.487040         0.467810
164  432  -0.5        0.209885         0.209845         0.209845          0.219140         0.219140         0.207380
164  432  0.0         0.059870         0.059470         0.059470          0.063710         0.063710         0.058680
164  432  0.5         0.011590         0.010915         0.010915          0.011460         0.011460         0.010680
164  432  1.0         0.001815         0.001265         0.001265          0.001215         0.001215         0.001235
40   432  -8.0        0.269620         0.269535         0.269535          0.298475         0.298475         0.259915
40   432  -7.0        0.071585         0.071410         0.071410          0.082185         0.082185         0.067745
40   432  -6.0        0.008760         0.008565         0.008565          0.009890         0.009890         0.007980
40   432  -5.0        0.000475         0.000445         0.000445          0.000560         0.000560         0.000395
===  ===  ==========  ===============  ===============  ================  ===============  ===============  =========

The loss of the 7-bit decoder depends on how the demapper scales its LLRs. At 4 steps a
unit, ingest LLRs reach 31 and leave the decoder one bit of headroom, and the upper stages
saturate. Near the knee the 7-bit decoder still matches 8 and 10 bits, but at ``K`` = 164 it
makes 6% more block errors at 0.5 dB and 1.43 times as many at 1.0 dB (363 against 253),
which is about 0.08 dB at a block error rate of 2e-3 when the 8-bit points are interpolated.
The loss grows towards lower rates, which these points do not reach. At ``K`` = 40 it makes
2% more at -6.0 dB and 95 errors against 89 at -5.0 dB. Decoders of 8 and 10 bits make the
same number of errors at every point and stay within 2% of the reference. At 2 steps a unit
the 7-bit and 8-bit decoders make the same number of errors at every point, and the coarser
quantisation costs about 0.03 dB near the knee at ``K`` = 164 and 0.1 dB at ``K`` = 40.
Decoder LLRs of 7 bits therefore lose nothing measurable when one ingest LSB is at least
half a natural LLR unit, and the demapper must scale its LLRs so.

The 7-bit width was first checked at a list of 8 (20,000 blocks a point), where the 7-bit
decoder at 4 steps a unit lost about 0.1 dB at 2e-3 and 0.15 dB at 1e-3, and at 2 steps a
unit nothing measurable. The list of 5 keeps that conclusion, with about the same loss at
the same error rate. In the reference column the list of 5 needs about 0.15 to 0.2 dB more
than the list of 8 for the same block error rate at ``K`` = 164 and about 0.25 dB at ``K`` =
40, down to the rates at which the list-8 run still counted tens of errors.

False alarms on noise
~~~~~~~~~~~~~~~~~~~~~

``python3 -m model.study_false_alarm`` decodes 500,000 noise candidates for each shape.
A noise candidate returns a DCI only when an unmarked path reaches the end and
its 16 masked CRC bits differ from its parity by one of the RNTIs. For RNTIs drawn at random,
a decode whose unmarked paths show ``d`` distinct syndromes hits one of ``R`` RNTIs with
probability ``1 - C(65536 - d, R) / C(65536, R)``, and the rate is the mean of that over the
decodes. The direct count with eight fixed RNTIs is given beside it.

===  ===  ===  ==========  ==============  ========  ========  ========  ========  ==============
K    E    N    early stop  unmarked paths  1 RNTI    2 RNTIs   4 RNTIs   8 RNTIs   hits, 8 RNTIs
===  ===  ===  ==========  ==============  ========  ========  ========  ========  ==============
36   108  128  0.985       0.0198          3.01e-07  6.03e-07  1.21e-06  2.41e-06  3 of 500000
64   216  256  0.983       0.0194          2.96e-07  5.93e-07  1.19e-06  2.37e-06  1 of 500000
40   432  512  0.984       0.0194          2.96e-07  5.92e-07  1.18e-06  2.37e-06  1 of 500000
100  432  512  0.981       0.0195          2.97e-07  5.95e-07  1.19e-06  2.38e-06  1 of 500000
164  432  512  0.981       0.0197          3.01e-07  6.02e-07  1.20e-06  2.41e-06  1 of 500000
164  864  512  0.981       0.0196          2.99e-07  5.98e-07  1.20e-06  2.39e-06  0 of 500000
===  ===  ===  ==========  ==============  ========  ========  ========  ========  ==============

About 98% of noise decodes stop early with every path marked, and about 0.02 unmarked paths
remain at the end on average, so the false-alarm rate is near ``0.02 R / 65536``. That is
about 2.4e-6 a decode with eight RNTIs and 3.0e-7 with one, each rate within 2.5% at 95%
confidence. The direct count gives 7 hits in 3,000,000 decodes, where the estimate predicts
7.2. At a list of 8 (20,000 decodes a shape) 0.03 unmarked paths remained, and the rate with
eight RNTIs was 3.4e-6 to 4.0e-6, about 1.5 times as high, because more paths reach the end.

Decode schedule
~~~~~~~~~~~~~~~

``python3 -m model.study_schedule`` counts the cycles of the planned schedule: each f or g
phase of a node of ``2M`` LLRs takes ``ceil(M / 4)`` cycles, each information or CRC bit adds
2 cycles for the survivor loop, and each phase whose input lies in a macro (the channel
buffer or a path memory, nodes of 8 LLRs or more) adds a read latency of 0, 1 or 2 cycles.
Frozen bits take no cycles of their own. RNTI matching and result assembly are not counted.

===  ===  ===  =========  =========  =========
N    K    E    latency 0  latency 1  latency 2
===  ===  ===  =========  =========  =========
512  164  432  1992       2246       2500
512  164  864  1992       2246       2500
512  36   432  1736       1990       2244
256  164  216  1096       1222       1348
128  84   108  520        582        644
===  ===  ===  =========  =========  =========

For ``N`` = 512 there are 1,664 f/g cycles and 254 phases that read a macro, and ``K`` = 164
adds 328 survivor cycles. With one cycle of latency a phase the decode takes 2,246 cycles,
and 2,346 with the 100 cycles budgeted for RNTI matching and result assembly. With two cycles, which is
what a registered macro output costs when the first read of a phase waits for the phase to
start, the decode alone takes 2,500 cycles and misses the 2,400 limit. At most 1.2 cycles of
latency a phase fit on average, so the decoder must issue the first read of each phase
during the phase before it.

The same count over the 192 decodes of the ``sustained`` scenario, with the early stops
of the list of 5, gives the decoders' share of its search time. At a list of 8 the decodes
ran longer, with means of 1,726, 1,953 and 2,181 cycles.

=======  ===========  =======  ==================================
latency  mean cycles  longest  cycles a candidate, four decoders
=======  ===========  =======  ==================================
0        1710         1992     427
1        1935         2246     484
2        2160         2500     540
=======  ===========  =======  ==================================

Limits of the model
-------------------

The model raises an error for a DCI size whose ``K`` exceeds the positions left by rate
matching, which happens when ``A`` exceeds 84 at aggregation level 1, because the chapter on
candidate processing and decoding does not say what the block does then. It also assumes that an interleaved bundle size is a
multiple of ``S``, as the standard requires, and that every enabled search space selects at
least one RNTI. The vectors stay within these limits.
