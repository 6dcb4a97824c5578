Mutant checks of both levels
============================

The sign-off command's mutant check draws 30 mutants over all modules and 20 more in
control logic, and runs each level's testbench on each (``--only bench,mutants``).

Partition
---------

The first run could not start: with no mutant on, the testbench failed on the RTL as the
mutation tool reads it back. A write of the partial-sum registers at a variable part-select
offset came back as a select that starts below bit 0, which the simulator fills with zeros,
so every group at a non-zero offset was lost. The writes now use a constant part select for
each group under its own compare, proved equal to the old module.

.. list-table::
   :header-rows: 1

   * - partition testbench
     - all modules (26 needed)
     - control logic (14 needed)
   * - three runs (decode, lists, stream)
     - 20 of 30
     - 17 of 20
   * - with the selection-move vectors, the hold run and the ``cand_ready`` check
     - 28 of 30
     - 18 of 20

The selection-move file (``decoder_slots``) holds decodes whose winning path came through
every move of a child to a slot. With clean inputs the winner stays in slot 0 and never
reads the partial sums of the other paths, so mutants in those registers showed nothing
until these decodes were added. The four mutants left are these, and no input at the ports
was found that shows them:

* the write clock of path 0's memory inverted, which moves a write half a cycle earlier; a
  probe over every decoder file counted 42,942 writes and no read of the same word at the
  edge at which a write lands;
* a bit of the tail counter of the smallest code inverted, which gives the same two-cycle
  tail, and is only reached at N = 64, which the top never sends;
* a bit of the result builder's beat counter stuck at 0 outside the header and payload
  states, which the header state clears in every cycle;
* the flag-read valid stuck at 1, whose stale value is overwritten two cycles later by the
  read issued in the same step.

Top
---

The top's first run caught 22 of 30 over all modules (control logic passed), in 15 minutes
at four threads. The survivors sat in single decoder copies (the dispatcher decides which
copy decodes which candidate), in a constant of the extractor's sub-block position table,
and in reset values of the ingest and the CORESET reader.

.. list-table::
   :header-rows: 1

   * - top testbench
     - all modules (26 needed)
     - control logic (14 needed)
   * - twelve runs as first written
     - 22 of 30
     - 16 of 20
   * - with the RNTI-half, knee-slot and punctured vectors and the round-robin checks
     - 27 of 30
     - 17 of 20

Three new vector files cover the second half of an eight-RNTI list in every copy, decodes
near the knee won by list slot 1, and level-1 candidates with punctured positions after a
level-8 candidate has filled the accumulator. The testbench now also checks that the first
four candidates of a search land on four different decoders, as round-robin dispatch
requires, and that four one-candidate searches give the same decode-cycle count. The three
mutants left are these, and no input at the ports was found that shows them:

* a state bit stuck in the result builder's idle compare, which also clears the pending
  flag in the promote state, where that flag is always 0;
* a bit of the ingest's bank-enable reset value inverted, which writes bank 5 once while the
  ``clk`` domain is in reset; the next CORESET rewrites every word before it is searched;
* a bit of the CORESET reader's in-flight reset value inverted, whose stray group is
  drained within about six cycles, while the banks still belong to the ingest.

Each whole mutant run of the top takes about 13 minutes at six threads.
