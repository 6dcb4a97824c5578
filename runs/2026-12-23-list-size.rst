List size from the first synthesis
==================================

The plan sets ``LIST_SIZE`` once, after the first synthesis, to the value whose partition
cell count lies nearest 24,000. The partition RTL of the trial netlist was synthesized at
four list sizes with the project's synthesis script (slow corner, every register kept by
name and polarity, LVT, RVT and SLVT allowed).

.. list-table::
   :header-rows: 1

   * - ``LIST_SIZE``
     - cells
     - registers
     - area (um2)
     - distance from 24,000
   * - 4
     - 19,801
     - 4,343
     - 4,110
     - 4,199
   * - 5
     - 24,274
     - 5,029
     - 4,972
     - 274
   * - 6
     - 29,239
     - 5,700
     - 5,916
     - 5,239
   * - 8
     - 41,538
     - 7,072
     - 8,052
     - 17,538

``LIST_SIZE`` is therefore 5. An earlier build of the same units, before the result
builder and survivor control were finished, gave 22,413 cells at 4 and 27,073 at 5, which
would have chosen 4. The choice was made again on the finished RTL, because the rule is
meant for the design that is implemented. At 5 the block holds 8 + 4 x 6 = 32 macros
rather than the 44 that a list of 8 would need, and the partition stays well inside the
locked limit of 48,000 cells.

The decoder was simulated at list size 5 against the reference model's decoder vectors,
regenerated at that size: every result of the nine decoder files matched, under random
input and output stalls. The reference model's studies of LLR width and false alarms in
the model chapter were run at a list of 8 before this choice and have not been repeated at
5.

The top's own logic synthesized to 16,642 cells with 4,873 registers, against the plan's
16,000.
