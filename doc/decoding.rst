Candidate processing and decoding
=================================

This chapter defines, bit for bit, what the block computes for each candidate. The
reference model computes exactly this, and the RTL must give the same results. Figures
from NR are cited from TS 38.211 (Physical channels and modulation), TS 38.212
(Multiplexing and channel coding) and TS 38.213 (Physical layer procedures for control).

Candidates
----------

For each enabled search space ``s``, each aggregation level ``L`` in 1, 2, 4, 8, 16 with
``M_L`` candidates and each candidate ``m`` below ``M_L``, the first CCE is
``L ((Y + floor(m N_CCE / (L M_L))) mod floor(N_CCE / L))`` (TS 38.213 section 10.1, with
``n_CI`` = 0), and the candidate holds that CCE and the ``L - 1`` that follow. A level
with ``floor(N_CCE / L)`` = 0 has no candidates. ``Y`` is 0 for a common search space.
For a UE-specific one ``Y`` is ``Y_n`` with ``Y_{-1}`` = C-RNTI,
``Y_k = (A_p Y_{k-1}) mod 65537``, and ``A_p`` = 39827, 39829 or 39839 for ``p mod 3``
= 0, 1 or 2. Each candidate is decoded once for each configured DCI size of its search
space, with the RNTIs that the search space's mask selects, in increasing RNTI index. A
search space whose RNTI mask is 0 gives no candidates. A DCI size with ``K`` larger than
``E`` gives candidates of unspecified content at that aggregation level, which are still
decoded and counted.

The CORESET has ``N_REG = N_RB S`` REGs, numbered time first: REG ``r S + t`` is resource
block ``r`` in CORESET symbol ``t``. ``N_CCE = floor(N_REG / 6)``. With bundle size
``B`` (6 when not interleaved), bundle ``x`` is REGs ``x B`` to ``x B + B - 1``, and CCE
``j`` is bundles ``f(6 j / B)`` to ``f(6 j / B + 6 / B - 1)``. Without interleaving
``f(x) = x``. With interleaving (TS 38.211 section 7.3.2.2) and ``R`` rows,
``C = N_REG / (B R)``, ``x = c R + r`` and ``f(x) = (r C + c + n_shift) mod (N_REG / B)``.
An interleaved geometry in which ``N_REG`` is not a multiple of ``B R``, a bundle size
that is not a multiple of ``S``, and a payload size outside 12 to 140 give candidates of
unspecified content, and the search still ends. Since ``B`` is a multiple of ``S``, a
candidate covers a set of whole resource blocks in every CORESET symbol.

A DCI from a candidate of unspecified content, in any of the cases above, carries the
candidate's tag and first CCE and one of its RNTIs with that RNTI's index, and ends with
``dci_last``. Its payload is free, and for a size outside 12 to 140 so are its size field
and its number of payload beats.

The candidate's ``E = 108 L`` LLRs are read symbol by symbol, and within a symbol in
increasing resource block order over all of its resource blocks, 18 LLRs a resource block
(TS 38.211 section 7.3.2.5). Each is descrambled: its sign is inverted where the
scrambling sequence ``c(i)`` of TS 38.211 section 5.2.1 is 1, with
``c_init = (n_RNTI 2^16 + n_ID) mod 2^31``, and ``n_RNTI`` the C-RNTI for a search space
with bit 2 of ``SS_CONFIG`` set, else 0 (section 7.3.2.3). ``i`` counts from 0 at the
candidate's first LLR.

Rate recovery
-------------

``K = A + 24``. The mother code length ``N = 2^n`` follows TS 38.212 section 5.3.1 with
``n_max = 9`` and ``n_min = 5``: ``n1 = ceil(log2 E) - 1`` if
``E <= (9/8) 2^(ceil(log2 E) - 1)`` and ``K / E < 9/16``, else ``ceil(log2 E)``;
``n2 = ceil(log2 (8 K))``; ``n = max(min(n1, n2, 9), 5)``.

The rate-matched bit ``e_k`` of TS 38.212 section 5.4.1.2 comes from ``y_{k mod N}``
when ``E >= N`` (repetition), from ``y_{k + N - E}`` when ``E < N`` and
``16 K <= 7 E`` (puncturing), and from ``y_k`` otherwise (shortening). The block adds the
descrambled LLRs of every ``k`` that maps to ``y_j`` into an accumulator that starts at 0
and saturates at each addition to -127 and 127. An accumulator with no contribution stays
0 where the position is punctured, and is set to 127 where it is shortened, because a
shortened bit is known to be 0. The sub-block interleaver of TS 38.212 section 5.4.1.1
then gives ``d_{J(j)} = y_j``, with ``J(j) = P(i) (N / 32) + (j mod N / 32)``,
``i = floor(32 j / N)`` and ``P`` its Table 5.4.1.1-1. The LLR sent to a decoder for
position ``J(j)`` is the accumulator of ``y_j`` saturated to -63 and 63.

Information set
---------------

The information set holds ``K`` of the ``N`` positions, chosen as TS 38.212 section
5.3.1.2 says with ``n_PC`` = 0. From the reliability sequence ``Q`` of its Table
5.3.1.2-1, the positions below ``N`` are taken in order of increasing reliability. The
set ``Q_F,tmp`` holds ``J(j)`` for ``j`` below ``N - E`` when puncturing, together with
positions 0 to ``ceil(3N/4 - E/2) - 1`` when ``E >= 3N/4`` and 0 to
``ceil(9N/16 - E/4) - 1`` otherwise, and ``J(j)`` for ``j`` from ``E`` to ``N - 1`` when
shortening. The information set is the ``K`` most reliable positions not in
``Q_F,tmp``. Its positions carry, in increasing position order, the bits ``c'_0`` to
``c'_{K-1}``: the payload and CRC bits after the interleaver of TS 38.212 section
5.3.1.1, with ``c'_k = c_{Pi(k)}`` and ``Pi`` taken from Table 5.3.1.1-1 for ``K``.
``c_0`` to ``c_{A-1}`` are the payload bits ``a``, and ``c_{A+j}`` is CRC bit ``p_j``.

CRC
---

The CRC is CRC-24C of TS 38.212 section 5.1, ``g(D) = D^24 + D^23 + D^21 + D^20 + D^17 +
D^15 + D^13 + D^12 + D^8 + D^4 + D^2 + D + 1``, computed over 24 ones followed by ``a``
(section 7.3.2). The last 16 CRC bits are then inverted where the RNTI has a 1, ``p_{8+t}``
with RNTI bit ``15 - t``. The first eight CRC bits ``p_0`` to ``p_7`` are unmasked.

Each path keeps a 24-bit running parity. It starts at the CRC contribution of the 24 ones
for payload size ``A``. Every decided payload bit ``a_i`` = 1 adds (exclusive or) the
contribution of a 1 at position ``i`` of ``a``. Because of the interleaver, each CRC bit
``p_j`` comes after every payload bit that it depends on, so its running parity bit is
complete when ``p_j`` is decided.

List decoding
-------------

The decoder is a successive-cancellation list decoder with ``LIST_SIZE`` paths (5 in this design, and 4 to 8 allowed) over
the polar code of TS 38.212 section 5.3.1.2, ``x = u G_N`` with ``G_N`` the ``n``-fold
Kronecker power of ``[[1, 0], [1, 1]]``. Every quantity is defined on 7-bit LLRs in two's
complement, saturated to -63 and 63.

* ``f(a, b)`` has magnitude ``min(|a|, |b|)`` and is negative when exactly one of ``a``
  and ``b`` is negative.
* ``g(a, b, u) = sat(b + a)`` for ``u`` = 0 and ``sat(b - a)`` for ``u`` = 1.
* The tree is walked in natural order: a node of ``2M`` LLRs ``l`` gives its left child
  ``f(l_i, l_{i+M})`` and, once the left child's partial sums ``v`` are known, its right
  child ``g(l_i, l_{i+M}, v_i)``. Its own partial sums are ``v_i xor w_i`` followed by
  ``w_i``, where ``w`` are the right child's.

Each path has a path metric, an unsigned 12-bit number saturating at 4095, and a failed
mark. Decoding starts with path slot 0 active with metric 0 and unmarked, and the other
slots inactive. At bit ``u_t`` with leaf LLR ``l``, deciding ``u_t = h`` costs 0 when
``h`` equals the hard decision (1 when ``l < 0``, else 0) and ``|l|`` otherwise.

* A frozen bit is decided 0 by every active path, which adds its cost.
* At an information or CRC bit, each active path in slot ``q`` makes two children,
  ``c = 2q + h`` for ``h`` = 0 and 1, each with the parent's metric plus its cost. The
  rank of an active child is the number of active children with a smaller metric, or the
  same metric and a smaller ``c``. Each child of rank below ``LIST_SIZE`` goes to the slot equal to
  its rank, and the others are dropped, so the active slots are always the lowest ones and in
  increasing metric order right after each such bit.
* A child of ``p_j`` for ``j`` below 8 is marked failed when its decided bit differs from
  its parent's running parity bit ``j``. A mark is inherited and never cleared. A marked
  path stays in the list and competes like any other.
* When, right after a selection, every active path is marked, decoding stops and the
  result fails.

After the last bit, the active paths are taken in increasing order of metric, ties in
increasing slot. The first unmarked one whose last 16 CRC bits differ from its running
parity bits 8 to 23 by one of the candidate's RNTIs gives the result, with the lowest
RNTI index that matches. If none does, the result fails. A passing result carries the
path's payload bits ``a_0`` to ``a_{A-1}``.

Decode cycles
-------------

The decode-cycle field of the result header counts ``clk`` cycles from the cycle in which
the decoder starts the candidate, which is not counted, to the cycle in which the header
enters the port register of ``res_*``, which is counted. That is the cycle before
``res_valid`` shows the header. The count saturates at 4095.

The decoder starts a candidate two cycles after the handshake of its last beat. If it
still holds the previous candidate then, it starts in the cycle after it releases that
one. The count is the sum of the decode, the result step and any wait for the result
port.

The decoder walks the tree in the order of the section on list decoding. A pass of ``f``
or ``g`` over a node of ``2^s`` LLRs takes ``c_s = ceil(2^(s-1) / 4)`` cycles. The walk
starts with two cycles of reads, one more cycle comes before the root's ``g`` pass, and
every information or CRC bit adds two cycles for the survivor loop right after the pass
that decides it. With ``N`` = 64 each pass of the root is followed by two empty cycles.
Leaf ``p`` is therefore decided by a pass chosen in cycle

``l(p) = 2 + sum over s = 1 to n of c_s (2 floor(p / 2^s) + 1 + p_(s-1)) + 2 I(p) + h(p) + t(p)``

counted from the start, where ``p_(s-1)`` is bit ``s - 1`` of ``p``, ``I(p)`` is the
number of information and CRC positions below ``p``, ``h(p)`` is 1 for ``p >= N / 2``
and 0 otherwise, and ``t(p)`` is 0 for ``N`` of 128 or more and, for ``N`` = 64, 2 below
position 32 and 4 from it on. A pass is executed three cycles after it is chosen.

.. list-table:: decode cycles without waits
   :header-rows: 1

   * - outcome
     - decode ends at ``F``
     - result step ``a``
     - count ``F + 1 + a``
   * - stopped early after the selection of bit ``p``
     - ``l(p) + 7``
     - 1
     - ``l(p) + 9``
   * - passing, winner at rank ``r``
     - ``W + 2K + 10``
     - ``5 + r + floor(d / 16) + (d mod 16)``
     - ``W + 2K + 16 + r + floor(d / 16) + (d mod 16)``
   * - failed after the last bit
     - ``W + 2K + 10``
     - ``1 + LIST_SIZE``
     - ``W + 2K + 12 + LIST_SIZE``

Here ``W = N (n + 4) / 4`` is the number of ``f`` and ``g`` cycles of the whole tree
(1,664 for ``N`` = 512, 768, 352 and 160 for 256, 128 and 64), and ``d = 164 - K``. The
decode of a tree that runs to its last bit takes one cycle more when position ``N - 1``
is frozen, and four more with ``N`` = 64. The rank ``r`` counts every active path ahead of
the winner in the final metric order, marked paths included, because the result step
checks one path a cycle. It then copies the winner into slot 0 and moves its payload down
by ``d`` bits, 16 a cycle and then one a cycle. A failed result checks every slot, so it
is the only count that depends on ``LIST_SIZE``. For example, a candidate of ``N`` = 512,
``K`` = 164 and ``E`` = 432 that passes in the first path takes 1,664 + 328 + 16 = 2,008
cycles, and one that fails after the last bit takes 2,009.

Two waits add to the count. The result step starts in cycle ``F + 1``, or in the cycle
after the last beat of the previous result entered the port register if that is later.
The header is ready ``a`` cycles after the result step starts and enters the port register
in the first cycle from then on in which the register is empty or ``res_ready`` is high.
The decoder releases the candidate in the cycle before the header is ready for a failed
result, and ``1 + floor(d / 16) + (d mod 16)`` cycles earlier for a passing one, once the
winner has been copied. The reference model gives the count without waits and ``a`` for
every candidate of the decoder files. The partition testbench adds the waits from the
handshakes that it sees and checks every header exactly.

Cycle budget
------------

A decoder takes at most 2,400 cycles, counted as in the result header, for any candidate
with ``N`` = 512 and ``K`` up to 164. It loads the next candidate while it decodes, so at
most 2,400 cycles pass between results while candidates wait. The top delivers a 512-bit
candidate at least every 600 cycles, so the four decoders sustain one candidate every 600
cycles.
