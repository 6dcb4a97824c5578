Gate-level simulation of the top after the repair at global routing
===================================================================

Release 1.2 leaves the repair at global routing out of the top, because sign-off's gate-level
simulation of the netlist after it failed in every test while the equivalence checker proved it
equal (run record "Clock and hold repair of release 1.2", section "Gate-level simulation"). The
netlist is correct. The failure comes from one pin swap, which leaves sign-off's model of the
netlist functionally unchanged but makes the simulator that sign-off builds it with (Verilator
5.046) compute one shared term only once, at time zero.

The stage was run again on the release's database after the tree, with the repair and with the
hold margin of -1000 ps that run 12 used at global routing, so that the repair keeps to setup.
It resized 269 cells (224 up, 2 down, 43 to another threshold) and swapped the inputs of 31, as
in run 12 of that record, and inserted no buffer. The 254 resizes of cells whose pins were not
swapped leave sign-off's model as it was, byte for byte, since the model is built from each
cell's function and never from its size. The 31 swaps only reorder the operands of commutative
functions.

Cause
-----

The swap that matters is on ``_18687_``, an ``XNOR2x2_ASAP7_75t_R`` of the LLR ingest that
compares ``llr_data[61]`` with ``llr_data[62]`` for the symbol code. Its Liberty function is
``(A * B) + (!A * !B)``, and sign-off models it correctly as ``((A & B) | (~A & ~B))``. With A
and B exchanged, its first product reads ``llr_data[62] & llr_data[61]`` in the same order as
the inner term of the ``AND5x2`` ``_18714_``, which decodes the opener beat (an accepted beat
whose ``llr_data[63:60]`` is 15). The simulator's optimizer then moves that term into a
temporary of its own. In the generated model this temporary is written only by the code that
settles the design at time zero, and is read by the run-time code of the opener decode:

.. code-block:: text

   __VdfgRegularize_h7fbcb83a_0_89 = (0x6000000000000000 == (0x6000000000000000 & ports.llr_data))

The opener decode therefore sees the time-zero value of ``llr_data[62:61]`` for the whole run,
and no opener is ever taken. The ingest stores no CORESET and keeps ``llr_ready`` high, and the
STATUS read before START finds no CORESET ready. The AXI4-Lite configuration and the crossing
from ``axi_clk`` to ``clk`` play no part. With the netlist after the tree, the same term is
written with the operands in the other order in one of the two cells, and is not shared.

.. code-block:: text

   ERROR at 187.706 ns: quick: llr_ready high after the CORESET's last beat
   ERROR at 195.500 ns: stored CORESET before START: STATUS 0x00000000, expected done 0 ready 1 busy 0 (mask 111)

Traces of every register and clock-gate latch of both models, from the start of all ones, first
differ at the falling edge of ``clk`` at 167.571 ns. There the latches of
``u_ingest.u_geometry_gate`` and of the three symbol gates open on an enable of 1 in the model
after the tree and of 0 in the model after the repair, while every register and input agrees.
The testbench had raised ``llr_valid`` with the opener beat at 167.022 ns. In the failing model
the beat is accepted (``llr_valid & llr_ready`` is 1), but the opener term stays at 0 because
it reads the stale temporary.

The failure is not one of the suspected kinds. The cell model agrees with the cell's Liberty
function, and the pins that were swapped are symmetric. No start value is involved, because the
run fails from all ones and from three random starts with the same first error. It is not a
race between stages of the clock tree either, because sign-off's model has none. It joins the
tree's 466 buffers into the nets that they drive, so 957 registers are clocked from the ``clk``
port itself, 9 from the ``axi_clk`` port, and the rest from the outputs of 74 clock gates whose
latches take the ports directly (53 on ``clk``, 21 on ``axi_clk``). Under any order of
evaluation the opener term settles 0.55 ns before the latch opens.

Two rebuilds of sign-off's failing model confirm that the fault lies in the simulator. Built
with the same command and the optimizer's pass turned off (``-fno-dfg``), it passes all 12
tests from all four starts (48 runs). The project's simulator passes the same model in all 12
tests.

Bisection
---------

Each step applies the named changes to the netlist written from the database after the tree and
runs sign-off's gate-level simulation of it, with one test (``test=reset_clk``) from all four
starts unless all tests are named. The swaps are counted in the order of their instance names.

.. list-table:: changes from global routing applied to the netlist after the tree
   :header-rows: 1

   * - step
     - changes applied
     - result
   * - 1
     - none, all tests
     - 12 of 12 pass
   * - 2
     - all 285 cells (the netlist after global routing), all tests
     - 12 of 12 fail
   * - 3
     - the 254 resizes of cells without a swap
     - pass
   * - 4
     - the 31 swaps (15 of these cells also resized)
     - fail
   * - 5
     - swaps 1 to 16
     - fail
   * - 6
     - swaps 1 to 8
     - pass
   * - 7
     - swaps 9 to 16
     - fail
   * - 8
     - swaps 9 to 12
     - pass
   * - 9
     - swaps 13 to 16
     - fail
   * - 10
     - swaps 13 and 14 (``_18687_``, ``_18701_``)
     - fail
   * - 11
     - ``_18687_`` alone
     - fail
   * - 12
     - ``_18701_`` alone
     - pass
   * - 13
     - all but ``_18687_``, all tests
     - 12 of 12 pass
   * - 14
     - ``_18687_`` alone, all tests
     - 12 of 12 fail, with the first errors of step 2

A count over the generated models finds temporaries of this kind (written only at time zero,
read at run time, computed from a signal) in the failing models alone. Each of the eight models
that failed holds one, the term above. None is found in the six models that passed, nor in the
eight gate-level models of release 1.2 (synthesized and final netlists of both levels and both
revisions), so the released netlists are not exposed.

Action
------

No cell needs to be kept out, since ``XNOR2x2`` is modelled as its Liberty function says. The
repair at global routing can come back at the top with its pin swaps turned off
(``SKIP_PIN_SWAP = 1``). Run that way on the same database, it resized 757 cells, inserted 37
buffers and removed 20, swapped nothing, and its netlist passed sign-off's gate-level
simulation in all 12 tests from all four starts, with no such temporary in its model. The ECO
rounds already repair without pin swaps. A gate-level failure that sign-off alone reports after
a later netlist change should be checked for this fault first: the same model in the project's
simulator, and the count of such temporaries in the generated model. Where a required netlist
meets it, the miss is listed as a fault of the command, with what was seen.

Not checked
-----------

The netlist with the repair was not routed, finished or taken through the rest of sign-off. Its
equivalence was not proved again and rests on the proof of run 12, and the netlist of the
swap-free repair was neither proved equal nor timed. Swaps 17 to 31 were not run on their own.
Why the simulator's scheduling leaves the temporary out of the run-time code was not traced.
The temporary reads only ``llr_data``, which the testbench drives through a virtual interface,
and other versions of the simulator were not tried.
