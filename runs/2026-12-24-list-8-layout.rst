List-8 derivative: trial placement, outlines and first layouts
===============================================================

The derivative ``polar_list_decoder_l8`` is the released partition at ``LIST_SIZE`` 8. Its
netlist synthesized to 41,529 cells (41,538 in the plan's trial synthesis) and was placed
first, on a trial outline of 108.0 x 171.72 um, at SS with scan flops, clock gates, 5% OCV
and 35 ps of uncertainty, with ideal clocks (``make l8/place``). ``make loop-report`` then
read the survivor loop from that placement, with ``scan_en`` held at 0.

.. list-table:: survivor loop of the placed list-8 partition (SS, 1.299 ns)
   :header-rows: 1

   * - path
     - slack (ps)
   * - first cycle, metric update to the 120 comparison registers
     - +145.7
   * - second cycle, comparisons to the win counts, rank selection and kept metrics
     - +153.2
   * - registered select (``operand_parent``, 64 flops) to its register loads
     - +94.3
   * - worst path into the west column of path memories
     - +235.9
   * - worst path into the east column of path memories
     - +266.0
   * - worst path of the partition (path pointer to a leaf magnitude)
     - +88.1 (6.8% of the period)

The select's 64 registers reach 15,168 endpoints, the farthest 104.5 um away (Manhattan),
about the 100 um that the plan foresaw. Both loop cycles keep over 145 ps and the select
over 94 ps, so no RTL change was made for the derivative: the two cycles a decoded bit hold
without the split, the duplicated select or the faster cells that the plan lists as fixes.
The partition's RTL is unchanged, so the list-5 netlists are too, and no equivalence proof
between list-5 netlists was needed.

Outline
-------

The trial outline routed clean (run 1) with 6,932.7 um2 of cells and taps, 1.3% above the
placement, and 2,153.5 um2 of regfiles. Each later outline was sized from it for 52%.

.. list-table:: partition outlines
   :header-rows: 1

   * - run
     - die (um)
     - result
   * - 1
     - 108.0 x 171.72
     - routed clean, 50.6%, setup +29.6 ps, hold +5.8 ps in the flow's report
   * - 2
     - 108.0 x 169.02
     - 3 violations left by the router at a channel buffer pin (a short to VSS on M4); the
       extraction refused the layout (RCX-0577)
   * - 3
     - 104.76 x 172.26
     - 167 violations along the channel buffer's pin edge (end-of-line keep-out to the
       regfile's M4 supply stripes, V4 cut spacing)
   * - 4
     - 104.76 x 172.26, channel buffer one site west
     - routed clean, 52.16%, setup +39.5 ps, hold +3.1 ps in the flow's report

Run 2 showed a supply strap pair standing on the pin edges of the east column and of the
channel buffer, and run 3 moved both off it by the width, but left the first M5 track past
the channel buffer's 24 nm pins on their inner end. A via there puts its M4 enclosure within
end-of-line spacing of the regfile's supply stripe, which starts 24 nm further in. On the
released outline that track lies 6 nm past the pins. The macro script now steps the buffer
west by sites until it stands so, which leaves the released position as it was (no step) and
moved the derivative's buffer by 0.054 um.

The width of 104.76 um leaves the top's arm room: two copies and a 5.4 um channel take
214.9 um of the 227.34 um beside the notch of a 459 um L. ``make check-placed`` now fails any
die wider than 110.97 um, and ``make fault-check-width`` shows it failing on a die widened by
12 um ("die is 100.56 um wide, wider than the 90.72 um that the top's arm leaves", on the
released partition, whose bound is 90.72 um).

Top
---

The top ``pdcch_blind_decoder_l8`` is the released top's scripts on a 459 um square less its
northeast quarter. Its first pass (``make l8/top-final``) routed with 20,758 cells and
10,896 taps (3,654.1 um2), 52.04% over the L, and the top's floorplan check passed (channels
5.4 um, pins, notch, layers, scan flops). The flow's report reads +70.1 ps of setup and
+8.2 ps of hold. The feed points for the drop analysis come from ``make l8/top-feeds``.

Sign-off of the partition
-------------------------

``signoff run signoff/polar_list_decoder_l8.toml`` on run 4 took 13.5 minutes at six threads.
28 checks passed and ``record`` failed only because ``runs/signoff.csv`` has no row for the
derivative yet, which a recorded clean run adds.

.. code-block:: text

   figures: bench_decode_cycles=2008 synth_cells=41529 die_area_um2=18046 core_area_um2=17452
   power_mw=49.52 period_ns=1.299 setup_slack_ns=0.053342 hold_slack_ns=0.000923
   ir_drop_pct=1.03 mutants_percent=93.3 control_mutants_percent=85.0
   SIGNOFF FAIL polar_list_decoder_l8 (not signed off): 28 passed; failed: record

Sign-off reads 2.2 ps less hold than the flow's report, so 0.9 ps of the 5 ps margin
remains. Power is 49.5 mW against the plan's estimate of about 50 mW.

Sign-off of the top
-------------------

The top's first sign-off run took 55 minutes at eight threads. 27 checks passed, among them
gatesim (24 of 24), slack (36 of 36), clocks, ir, drc, lvs and routing. Three failed:
``design``, because the top's design description named the released partition among its
macros (corrected afterwards, and the check then passes, 14 of 14); ``levels``, because the
partition's own report says FAIL for its missing ``record`` row; and ``record``.

.. code-block:: text

   figures: bench_cycles_per_candidate=456 bench_decode_cycles=2012 synth_cells=16586
   die_area_um2=2.1068e+05 power_mw=235.4 period_ns=1.299 setup_slack_ns=0.086856
   hold_slack_ns=0.003773 ir_drop_pct=1.30 mutants_percent=86.7 control_mutants_percent=85.0
   SIGNOFF FAIL pdcch_blind_decoder_l8 (not signed off): 27 passed; failed: design, levels, record

The drop of 1.30% at the top and 1.03% in the partition add to 2.33% against 3%. Power is
235.4 mW against the plan's estimate of about 236 mW.

Not done
--------

No clean
run of the derivative from an empty build has been made, the derivative's own checks (flat
timing, clock report, scan shift, four-state, hold causes, power by class, arc gap, SLVT
share, slot index) have not been run on these layouts, and no hand-off views of the
derivative were written. The released partition's layout was not rebuilt after the macro
script's change, which computes no step for it.
