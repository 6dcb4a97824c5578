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

Second round
------------

The draw is not random. It follows each expression's own text, so with the RTL frozen
both levels drew the same 50 mutants as in the first round, and the same survivors stood
at the start: 2 of 30 and 2 of 20 at the partition, 3 of 30 and 3 of 20 at the top. The
design was not changed. Both testbenches now check the decode-cycle count of the result
header exactly, as the chapter on candidate processing and decoding defines it (section
Decode cycles), and the top testbench gained two scenarios.

* The partition testbench predicts every header's count from the reference model's count
  without waits, which the decoder files now carry, and from the waits that it sees at the
  ports. Run test=decode also takes the ``N`` = 64 file, and run test=hold has a hold of
  6,000 cycles, so that some counts saturate at 4095.
* The top testbench compares ``STAT_DECODE_MAX`` with the model's longest decode of the
  scenario (``tests/cases/decode_max.txt``) whenever the DCI output is always ready, and
  otherwise checks that it is no shorter. Run test=noise ends with four searches of one
  noise candidate (``noise_single``), one in each decoder, whose list stops at leaf 456.
  Run test=slots also searches ``knee_copies``, 24 more DCIs near the knee.

Each check failed once on a bad input: the partition testbench on a decoder file with one
count raised by one, and the top testbench with the longest decode of ``quick`` raised by
one.

.. list-table::
   :header-rows: 1

   * - run
     - all modules (26 needed)
     - control logic (14 needed)
   * - partition, first round
     - 28 of 30
     - 18 of 20
   * - partition, exact cycle counts
     - 28 of 30
     - 18 of 20
   * - top, first round
     - 27 of 30
     - 17 of 20
   * - top, exact ``STAT_DECODE_MAX`` and ``noise_single``
     - 27 of 30
     - 18 of 20

Both runs were ``signoff run CONFIG -j 3 --only bench,mutants``, 146 s for the partition
and 771 s for the top, whose testbench now takes 14.0 s of simulation for its twelve runs.

::

   polar_list_decoder   all      28 of 30 caught (1 others proved equivalent)
   polar_list_decoder   control  18 of 20 caught (0 others proved equivalent)
   pdcch_blind_decoder  all      27 of 30 caught (0 others proved equivalent)
   pdcch_blind_decoder  control  18 of 20 caught (0 others proved equivalent)
   93,control,caught,test=noise,"rtl/decoder/survivor_control.sv:344: 'execute_word[2:0] ==
   3'(group)' stuck at 0, in the logic of u_decoder3.u_survivor.partial_high"

Top mutant 93 leaves group 2 of the stage-6 partial sums of one path in ``u_decoder3``
unwritten. The DCIs of the runs before test=noise still came back, but the stale sums
change the LLRs of a noise candidate and so the leaf at which every path is marked. In the search of
``noise_single`` that ``u_decoder3`` took, ``STAT_DECODE_MAX`` read 1515 against 1765.

The survivors below remain, each passing every run of the new testbenches in the runs
above. Each changes no output for any input that the interface allows, for the reason
given. These reasons come from reading the RTL, because the sign-off command's proof did
not decide them in its time.

.. list-table::
   :header-rows: 1

   * - level, mutant
     - change
     - why no test can show it
   * - partition 9
     - write clock of path 0's memory inverted
     - A write lands half a cycle early, which differs only when the same word is read at
       the edge of the write. The walk is the same for every input of one ``N``, and no
       pass reads a word at that edge, ``N`` = 64 included.
   * - partition 17
     - bit 1 of the tail counter inverted on its hold path
     - The tail starts at 0 instead of 2 and steps to 1, so it still lasts two cycles. The
       exact counts of the ``N`` = 64 decodes in run test=decode would show any other
       length.
   * - partition 93
     - bit 1 of the result beat counter cleared outside the header and payload states
     - The header state clears the counter in every cycle before the payload uses it.
   * - partition 94
     - the next information flags load in every cycle that the flag gate opens
     - The stale word taken at the start of a block is overwritten by the read issued in
       the same step before the next block takes it, and the last block issues no read.
   * - top 10
     - the pending flag of ``u_decoder2`` also cleared in the promote state
     - No decode can finish while a result is promoted, so the flag is already 0 there.
   * - top 22
     - bank 5 written in every cycle of a ``clk`` reset
     - A ``clk`` reset discards the stored CORESET, the ingest writes every CORESET word
       before a search reads it, and the extractor writes its scratch words in a search
       before it reads them.
   * - top 27
     - one group of the CORESET reader in flight after a reset
     - The group drains within about six cycles, while the banks still belong to the
       ingest, and no search can start before a CORESET has been stored.
   * - top 95
     - the channel buffer's read register of ``u_decoder2`` loads in every cycle
     - The macro's read data holds between reads, so the register takes the value that it
       already holds.
   * - top 109
     - the DCI count of the result queue loses its reset
     - ``START`` clears the count before every search, and ``STAT_DCIS`` takes it only at
       a search's end.

Not checked: the top's count is exact only while the DCI output is always ready. Under
back-pressure the result queue decides how long a header waits, which the interface
chapter does not specify, so the testbench only bounds ``STAT_DECODE_MAX`` there.
``knee_copies`` caught no mutant of this draw.
