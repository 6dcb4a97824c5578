Equivalence of the placed partition and of ECO rounds
=====================================================

CI proves the placed partition (``3_place.odb``, list size 5, scan flops in place) equal to
its RTL with ``make equiv-place``. At list size 4 the proof took 13 s. At list size 5 the
equivalence checker ended with no answer, and the step was carried as a listed miss. This
record gives the cause and the fix, and the netlist-to-netlist job that every ECO round
needs. The checker's own lines of each run are kept in the equivalence excerpts of
``tools/``.

Placed partition against the RTL
---------------------------------

The job compares the functional mode (``scan_en`` at 0, scan outputs left out) from an
eight-cycle reset. Registers are matched by behaviour rather than one to one, and the stages
of the synthesis run are given as hints. As landed, the checker spent its budget searching
for a relation between the registers of both designs and found none. The run was repeated on
three threads, with the same result: 31,309 compare points were not decided, 65 registers of
the RTL had no partner, and the partners of 167 more stayed unknown.

Synthesis is not the cause. Its register record lists all 5,029 registers of the netlist as
kept under their own names. The 65 registers without a partner are all marked as unread,
which matches the 65 bits that synthesis removed because nothing reads them (8 bits of
``u_scheduler.slot_execute``, one each of ``slot_macro`` and ``slot_read``, and 55 of
``u_sorter.held_not_after``). The stages and the placed netlist were written by the same
synthesis run, so the hints are not stale either.

The cause is in the reference. Synthesis warns of four reads that can pass the end of an
array of five entries: ``partial_group`` in ``survivor_control``, and ``active``, ``marked``
and ``parity`` in ``result_builder``. Their indexes are three-bit slot numbers, and the
language leaves the value of such a read open (an x). At list size 4 the indexes have two bits
over four entries and cannot pass the end, which is why that proof went through. The job
asked the netlist to match every value that such an x can take. Whether a slot number past 4
can be reached is a question of reachable states, which a relation between registers does
not settle, so the checker found none.

The job now lets an x of the RTL match whichever value the netlist gives, which is how the
sign-off command's equivalence check reads an x of the RTL. The first attempt decided, so no
second or third attempt was made. No synthesis, RTL, constraint or flow file was changed, and
no database was rebuilt.

.. list-table:: placed partition against the RTL
   :header-rows: 1

   * - run
     - x of the RTL
     - threads
     - wall time
     - result
     - compare points
     - registers
   * - CI as landed
     - must match every value
     - 8
     - 284 s of 300
     - no answer
     - not decided
     - 303 left unknown
   * - as landed, repeated
     - must match every value
     - 3
     - 286 s of 300
     - no answer
     - 31,309 not decided
     - 65 without partner, 167 left unknown
   * - ``make equiv-place``
     - matches either value
     - 3
     - 7.1 s
     - proved
     - 1,041 of 1,041 compared
     - 5,130 in the RTL, 5,065 in the netlist
   * - the same job, one gate changed
     - matches either value
     - 3
     - 99.6 s
     - difference
     - found at a regfile address in cycle 102
     -

Two earlier trials in the same folder, one with the checker's suggested power-up rule for
registers without a reset and one with 600 s, ended in the same way (569 s, no relation).

The bad input is a copy of the placed netlist in which one gate (``_25301_``, an
``AND2x2_ASAP7_75t_R`` in the path-metric logic) was changed into an ``OR2x2_ASAP7_75t_R``.
The difference showed at bit 6 of the read address of the channel buffer's regfile, after a
trace of 102 cycles. A difference can therefore take about 100 s to be found, and the budget
stays at 300 s, where a run that runs out ends with no answer and fails.

ECO rounds
----------

``make equiv-eco`` compares each level's routed database after an ECO round with its frozen
database, netlist against netlist. Registers pair by name, as the frozen design requires, so
the claim holds from any state without a reset, constants or hints. The scan enable stays
free, so the chains and the shift path are compared as well. At the top the four decoder
copies and the eight banks are boxes, compared at their pins. The variables are described in
the Tools document, section "Equivalence".

The step from ``4_cts.odb`` to ``6_final.odb`` of the base stands in for a round, because it
buffers, resizes and swaps threshold voltages as a timing ECO does. In the partition it adds
222 cells and changes 1,509 (824 of them in threshold voltage alone). In the top it adds
8,419, removes 35 and changes 2,794 (1,406). A bad input was made from each level's final
netlist by changing its first ``AND2x2_ASAP7_75t_R`` into an ``OR2x2_ASAP7_75t_R``
(``_25301_`` in the partition, ``_18137_`` in the top).

.. list-table:: routed databases against the frozen base, three threads
   :header-rows: 1

   * - reference
     - candidate
     - partition
     - top
   * - ``6_final.odb``
     - ``6_final.odb``
     - proved
     - proved
   * - ``4_cts.odb``
     - ``6_final.odb``
     - proved
     - proved
   * - ``6_final.v`` written by the flow
     - ``6_final.odb``
     - proved
     - proved
   * - ``6_final.odb``
     - its netlist with one gate changed
     - difference at ``u_sorter.active`` and ``metric``, ``_25301_`` named as the cell to mend
     - difference at ``s_axi_bvalid``, ``_18137_`` named as the cell to mend

Each proof compares 21,161 points in the partition (71 outputs, 866 macro pins and the
inputs of 5,065 registers) and 20,738 at the top (128 outputs, 896 box pins and the inputs
of 4,947 registers), in about a second of checker time. A whole ``make equiv-eco`` call for
both levels took 3.7 to 4.7 s. The bad inputs exit with a difference, and make fails on them.

Not run
-------

``make equiv-place`` was run with ``-o place``, so that the placement was not redone, and on
three threads where CI gives it eight. Against the RTL only the functional mode is proved. A
round that copies a flip-flop would need a job with registers matched by behaviour, which
was not tried. The pass does not judge glitches on clocks and resets or clock-domain
crossings. The top is not proved against its RTL by either job.
