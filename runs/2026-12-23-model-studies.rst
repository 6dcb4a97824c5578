Reference model studies at list size 5
======================================

The reference model's studies of error rate against LLR width and of false alarms were
first run with a list size of 8 written into the scripts, before ``LIST_SIZE`` was set to 5
from the first synthesis. The scripts now take the list size from the model (``--list-size``
overrides it) and run their points on a fixed number of worker processes. Every point of
the error-rate study and every shape of the false-alarm study keeps the seed that it had, so
the figures do not depend on the process count. ``make studies`` (``model/studies.mk``) runs
the three studies with pinned trial counts, three processes and one numpy thread each, and
writes their tables to ``build/studies/``.

To check that the method is unchanged, both scripts were first run at a list of 8 with the
earlier trial counts. They reproduced every figure of the earlier list-8 tables exactly, so
the first 20,000 blocks or noise candidates of each list-5 point are the same ones that the
list-8 runs decoded.

.. list-table::
   :header-rows: 1

   * - command
     - trials
     - wall time
   * - ``python3 -m model.study_false_alarm --list-size 8 --decodes 20000 --processes 3``
     - 20,000 a shape
     - 35 s
   * - ``python3 -m model.study_bler --list-size 8 --blocks 20000 --processes 3``
     - 20,000 a point
     - 6.0 min
   * - ``make studies``, false alarms
     - 500,000 a shape, 3,000,000 in all
     - 10.0 min
   * - ``make studies``, error rate
     - 200,000 a point, 1,800,000 in all
     - 41.9 min
   * - ``make studies``, schedule
     - the 192 decodes of ``sustained``
     - 0.6 s

.. code-block:: text

   list size 5, 200000 blocks a point, one RNTI, seed 1000 K + point index, 3 processes
   164 | 432 | 1.0 | 0.001815 (363) | 0.001265 (253) | 0.001265 (253) | 0.001215 (243) | 0.001215 (243) | 0.001235 (247) | 1.64e-03 to 2.01e-03
   list size 5, 500000 decodes a shape, seed 5000 + shape index, 3 processes
   164 | 432 | 512 | 0.981 | 0.0197 | 3.01e-07 | 6.02e-07 | 1.20e-06 | 2.41e-06 | +-2.0% | 1 of 500000

Error rate
----------

The block error rate of the decoder as built (7-bit LLRs) is given at the model's
quantiser scale of 4 steps per natural LLR unit, beside the 16-bit reference. At list 5
the counts are 200,000 blocks a point, so the 95% interval is about 4% of the rate near
1e-2, 10% at 2e-3 and 20% at 5e-4. The list-8 figures rest on 20,000 blocks and on only 1 to
16 errors at the lowest rates.

.. list-table::
   :header-rows: 1

   * - K
     - Es/N0 (dB)
     - 7 bits, list 8
     - 7 bits, list 5
     - reference, list 8
     - reference, list 5
   * - 164
     - -1.0
     - 0.39700
     - 0.47268
     - 0.39295
     - 0.46781
   * - 164
     - -0.5
     - 0.15630
     - 0.20989
     - 0.15275
     - 0.20738
   * - 164
     - 0.0
     - 0.04065
     - 0.05987
     - 0.03935
     - 0.05868
   * - 164
     - 0.5
     - 0.00680
     - 0.01159
     - 0.00555
     - 0.01068
   * - 164
     - 1.0
     - 0.00080
     - 0.00182
     - 0.00040
     - 0.00124
   * - 40
     - -8.0
     - 0.21785
     - 0.26962
     - 0.21200
     - 0.25992
   * - 40
     - -7.0
     - 0.04730
     - 0.07159
     - 0.04400
     - 0.06775
   * - 40
     - -6.0
     - 0.00490
     - 0.00876
     - 0.00450
     - 0.00798
   * - 40
     - -5.0
     - 0.00010
     - 0.00048
     - 0.00005
     - 0.00040

The smaller list needs about 0.15 to 0.2 dB more for the same block error rate at
``K`` = 164 and about 0.25 dB at ``K`` = 40, read from the reference columns by
interpolating the list-8 points. This is the error-rate cost of the list size that the
cell-count rule chose.

The conclusion on LLR width holds at list 5. At 2 steps a unit the 7-bit and 8-bit decoders
make the same number of errors at every point. At 4 steps a unit the 7-bit decoder makes
1.43 times the errors of the 8-bit one at ``K`` = 164 and 1.0 dB (363 against 253, with
95% intervals of 1.64e-3 to 2.01e-3 and 1.12e-3 to 1.43e-3), about 0.08 dB at 2e-3. At a
list of 8 the same comparison gave 2.3 times the errors at 1.0 dB, from 16 against 7
errors, and about 0.1 dB at 2e-3. Decoders of 8 and 10 bits make the same number of errors
at every point, as before.

False alarms
------------

.. list-table::
   :header-rows: 1

   * - K, E
     - early stop, list 8 / 5
     - unmarked paths, list 8 / 5
     - rate with 8 RNTIs, list 8
     - rate with 8 RNTIs, list 5
     - hits with 8 RNTIs, list 8 / 5
   * - 36, 108
     - 0.976 / 0.985
     - 0.031 / 0.0198
     - 3.74e-06
     - 2.41e-06
     - 0 of 20,000 / 3 of 500,000
   * - 64, 216
     - 0.972 / 0.983
     - 0.032 / 0.0194
     - 3.90e-06
     - 2.37e-06
     - 0 of 20,000 / 1 of 500,000
   * - 40, 432
     - 0.975 / 0.984
     - 0.031 / 0.0194
     - 3.73e-06
     - 2.37e-06
     - 0 of 20,000 / 1 of 500,000
   * - 100, 432
     - 0.969 / 0.981
     - 0.032 / 0.0195
     - 3.92e-06
     - 2.38e-06
     - 0 of 20,000 / 1 of 500,000
   * - 164, 432
     - 0.973 / 0.981
     - 0.028 / 0.0197
     - 3.44e-06
     - 2.41e-06
     - 0 of 20,000 / 1 of 500,000
   * - 164, 864
     - 0.969 / 0.981
     - 0.032 / 0.0196
     - 3.96e-06
     - 2.39e-06
     - 0 of 20,000 / 0 of 500,000

With five paths, 98% of noise decodes stop early and 0.02 unmarked paths reach the end,
against 97% and 0.03 with eight, so the false-alarm rate falls by about a third. Each list-5
rate is within 2.0% to 2.4% at 95% confidence, against 8% to 10% for the list-8 rates. The
direct count gave 7 hits in 3,000,000 decodes, where the estimate predicts 7.2.

Decode schedule
---------------

The schedule study reads the ``sustained`` scenario and decodes it with the model at the
list size as built. The cycles of a full decode do not depend on the list size, but the early
stops do.

.. list-table::
   :header-rows: 1

   * - latency a phase
     - mean cycles, list 8
     - mean cycles, list 5
     - cycles a candidate with four decoders, list 8 / 5
   * - 0
     - 1,726
     - 1,710
     - 432 / 427
   * - 1
     - 1,953
     - 1,935
     - 488 / 484
   * - 2
     - 2,181
     - 2,160
     - 545 / 540

Limits and what was not run
---------------------------

No figure of these studies misses a limit, because the specification sets no bound on
block error rate or false-alarm rate. The only rule drawn from them, that the demapper
scales its LLRs to at least half a natural unit per LSB, stands in the model chapter and
not in the integration notes.

The figures are the model's. The RTL was not run on any of these blocks or noise
candidates, and it is checked against the model only on the committed vectors. The list-8 runs were
not repeated at the new trial counts, so the list-8 side of each table keeps its 20,000
trials. The columns of the error-rate study were compared by error count, not block by
block. Only ``K`` = 164 and 40 at ``E`` = 432 were run for the error rate, the 7-bit curve
at ``K`` = 164 does not reach 1e-3 at these points, and no scale between 2 and 4 steps a
unit was tried.

Two figures of the model chapter outside its studies still come from the list-8 model. Of
the 192 decodes of ``sustained``, section Test vectors gives 19 that reach the last bit and
an average of 87% of a full decode, where the list-5 model gives 17 and 86%. The table of
the design review cites the error-rate and false-alarm studies as run at a list of 8
(cases 4 and 5).
