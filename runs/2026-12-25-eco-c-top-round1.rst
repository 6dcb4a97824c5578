C-stepping of the released block, round 1
=========================================

The C-stepping's single round was made on the B-stepping top's routed database of release
1.2 (``build/pdcch_blind_decoder/results/asap7/pdcch_blind_decoder/eco1/6_final.odb``,
identical to release 1.2's) with ``make eco-c``, at four threads. The reference for its
names and for equivalence is the synthesis of the patched RTL (``make c-synth``,
``build/eco_c/synth/netlist.v``, 16,737 cells), whose three counter flip-flops are
``u_search_control.search_number[0..2]$_DFF_P_``. The round's outputs are in
``build/pdcch_blind_decoder/results/asap7/pdcch_blind_decoder/eco_c`` and the final layout in
``build/pdcch_blind_decoder/final_c``.

The round found every object by name from the start database: the queue entries' bits 53 to
55 are driven by three AND2 gates (``_27397_`` to ``_27399_``) of the inverted
``header_next`` and the beat's bit, and ``DONE`` enters the read data in a term with the two
nets that select ``STATUS``. It wrote the change as below, placed each cell in the nearest
run of free or filled sites and removed only the fill that the new cells cover:

.. code-block:: text

   eco: counter on copy-clock leaf clkbuf_leaf_5__05700_ at 113832 85455, loads centred at (124095, 71106)
   eco: counter stitched into chain 19 between u_search_control.search_ss_config\[58\]$_DFF_P_ and u_search_control.search_ss_config\[86\]$_DFF_P_
   eco: 21 cells added, 3 removed, 101 fill cells taken out, 38 nets to route

* The counter: three SDFHx1 flip-flops on the copy-clock leaf nearest the queue's input and
  the read data, with the reset in their data (three NOR2 of the registered ``clk`` reset),
  the next-state logic (OA21, XNOR2, NOR2, XOR2) and one INVx2 on each bit that drives both
  far loads.
* The header: an AO22 multiplexer of the search number and the beat's bit in place of each
  removed AND2, at the AND2's place.
* ``STATUS`` bits 5:3: one NOR2 of the two domains' registered resets, one AND3 with the
  ``STATUS`` select, and one AO21 ahead of each of ``s_axi_rdata[3]`` to ``[5]``.

The copy-clock leaf's worst hold was timed before routing in both modes, on the placed
database and on its start, with parasitics estimated from placement (``leaf_hold.txt``).
The estimate reads the routed trees far below sign-off, so only the change is judged, and
it is nil:

.. code-block:: text

   PASS func: leaf hold -17.0 ps at the start, -17.0 ps placed, estimated
   PASS scan_shift: leaf hold -17.0 ps at the start, -17.0 ps placed, estimated

The same change was then made again from the start database inside an incremental global
route, checked cell by cell against the timed placement, and the 38 changed nets were
routed again (sign-off's frozen check counts 40 rerouted nets). The
detailed router finished with no violation, and 18 fill cells went back into the gaps under
the prefix ``c_search_fill_``. No repair was needed.

.. list-table:: top at 1.250 ns, sign-off figures (B-stepping top of 20,077 cells)
   :header-rows: 1

   * - figure
     - B-stepping top
     - C-stepping, round 1
   * - setup WNS at SS
     - +38.1 ps
     - +38.1 ps
   * - setup TNS at SS
     - 0
     - 0
   * - hold WNS at FF (both modes)
     - +3.6 ps
     - +3.6 ps
   * - cells added
     -
     - 21 (0.10%)
   * - cells removed
     -
     - 3 (0.01%), named in the frozen table
   * - cells resized, swapped in Vt, moved
     -
     - 0, 0, 0
   * - cells touched, of 200 allowed (1%)
     -
     - 24 (0.12%)
   * - nets routed again (sign-off's count)
     -
     - 40
   * - router violations
     - 0
     - 0
   * - equivalence to the patched synthesis
     -
     - proved (``make equiv-c``: equivalent, register by register, with ``scan_en`` at 0);
       sign-off ``equiv`` 6 of 6, ``rtl`` 6 of 6, ``frozen`` 6 of 6

Sign-off's run on the round's layout in the project (``--only`` without the bench checks,
drc, lvs and mutants) passed lock, size, structure, equiv, crossings, rtl, frozen, placement,
grid, macros, parasitics, electrical, slack (36 of 36), corners, exceptions, constrained,
clocks and sdc. Its power and IR drop failed there because that run's design description
still named the released testbench, whose ``STATUS`` check rejects the new bits; the
patched testbench passed design, bench and coverage in a run of its own (12 runs in 90 s).
The project's own checks on the round passed: equivalence, four-state on the patched RTL,
the SLVT share (0.9%), the routed targets check (utilization over the L 51.88%) and the
disturbance count (21 added, 3 removed, 0.12%).

The first attempt stopped in sign-off's netlist reading: a new cell and a new net had the
same name (``c_search_carry``), which Verilog does not allow. New nets now carry the suffix
``_net``.

The testbench's checks were each seen to fail once. Each of these faults, applied by hand to
a copy of the patched RTL, failed the committed testbench (the twelve runs, with the search
number's cases folded into six of them) in the simulator:

.. list-table:: faults in the patched RTL against the C-stepping testbench
   :header-rows: 1

   * - fault
     - runs failing, of 12
   * - counter not reset
     - 12
   * - counter not reset by a ``clk`` reset alone
     - 4 (registers, opener, reset_clk, reset_both)
   * - 7 steps to 0
     - 5 (registers, coreset_sizes, rnti_list, reset_axi, reset_both)
   * - the number steps at the search's launch instead of the copy
     - 8
   * - header bits 53 and 54 swapped
     - 12
   * - ``STATUS`` field not cleared while the ``clk`` domain is in reset
     - 2 (opener, reset_clk: the reset sweeps)

The last fault shows only to a read whose handshake falls on the first edge in reset, since
the counter itself clears at that edge; no released case reads there. The four-state check
of the patched RTL failed on the counter without its reset (``STATUS search number xxx
after reset``).

The whole sign-off of the C-stepping, its release bars and the own checks that read its
sign-off folder (flat timing, clock report, hold causes, power by class, scan shift) are in
the run record "Clean sign-off run of release 1.3".

.. image:: pictures/pdcch_blind_decoder_c_changed.png
   :alt: the C-stepping top with the round's 21 cells drawn as red marks
