Runs
====

Every run that decided something has a record below. Figures are from the slow corner
(SS, 0.63 V, 100 C) with 5% derates on cells and nets, 10% on the typical-only macro views,
and 35 ps of setup uncertainty, with ideal clocks before the clock tree. Timing that rests on
the macros' typical-only views is an estimate.

.. list-table:: runs
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - list-size synthesis
     - partition
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 4,110 to 8,052 (cells, by list size)
   * - trial placement 1
     - partition, list size 4
     - placement
     - 78.6
     - 0
     - -5.9
     - not routed
     - not routed
     - 8,894 core, 51.9%
   * - trial placement 1
     - top, 356.4 um outline
     - placement
     - -225.7 (flow mode, ``scan_en``)
     - -19,405
     - -36.9
     - not routed
     - not routed
     - L at 49.2%
   * - trial placement 2
     - partition, list size 5
     - placement
     - 111.5 (144.0 functional)
     - 0
     - -5.2
     - not routed
     - not routed
     - 10,761 core, 52.0%
   * - trial placement 2
     - top, 372.6 um outline
     - placement
     - -223.7 (129.7 functional)
     - -4,016
     - -35.0
     - not routed
     - not routed
     - L at 52.4%
   * - partition routing 1
     - partition, list size 5, chains not stitched
     - GDS, views and sign-off
     - 49.5 (27.3 in the flow's mode)
     - 0
     - 15.1
     - 0
     - 0
     - 10,761 core, 53.1%
   * - partition routing 2
     - partition, list size 5, chains stitched
     - GDS, views and sign-off
     - 61.2 (48.8 in the flow's mode)
     - 0
     - 11.4
     - 0
     - 0
     - 10,761 core, 53.5%
   * - top routing 1
     - top, M7 straps at 10.8 um
     - GDS and sign-off
     - 132.2
     - 0
     - 6.9
     - 0
     - 0
     - L at 53.2%
   * - top routing 2
     - top, M7 straps at 3.6 um
     - GDS and sign-off
     - 118.0
     - 0
     - 9.9
     - 0
     - 0
     - L at 53.3%
   * - mutants, second round
     - partition
     - bench and mutants (28 of 30, 18 of 20)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - mutants, second round
     - top
     - bench and mutants (27 of 30, 18 of 20)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - equivalence 1
     - partition, placed, against its RTL
     - proved in 7.1 s (no answer at 286 s before)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ECO equivalence job
     - both levels, 4_cts and a changed gate against the base
     - proved; the changed gate fails
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - own checks, routed targets
     - partition, from partition routing 2
     - targets check of the routed database
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 10,761 core, 53.5% (above 52%)
   * - own checks, routed targets
     - top, from top routing 2
     - targets check of the routed database
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - L at 53.28% (outside 52 +- 1)
   * - boundary clock 1
     - top, taps on the extracted tree, no bound
     - GDS, sign-off timing only
     - 130.0
     - 0
     - 10.4
     - 1 track
     - 0 (router)
     - 29,648 cells
   * - boundary clock 2
     - top, taps bounded to 1 ps
     - GDS, sign-off timing only
     - 81.5
     - 0
     - 10.3
     - 2 tracks
     - 0 (router)
     - 29,511 cells
   * - boundary clock 3
     - top, as 2 with placement restored
     - GDS, sign-off timing only
     - 112.3
     - 0
     - 10.7
     - 1 track
     - 0 (router)
     - 29,426 cells
   * - boundary clock, views with wires
     - top against views with wires (experiment)
     - GDS, flow's extraction
     - 94.8 (flow report)
     - 0
     - 9.6
     - 1 track
     - 0 (router)
     - 30,608 cells
   * - boundary clock, adopted
     - top, views with wires and taps of pass 3
     - GDS, sign-off timing only
     - 99.7
     - 0
     - 10.7
     - not read
     - 0 (router)
     - 30,313 cells
   * - B-stepping partition round 1, first try
     - partition at 1.250 ns, hold margin 15 ps
     - GDS, flow's extraction
     - 23.5 (flow report)
     - 0
     - 16.4 (flow report)
     - 0
     - 0 (router)
     - 570 cells touched, not used
   * - B-stepping partition round 1
     - partition at 1.250 ns
     - GDS, views and sign-off
     - 39.2
     - 0
     - 11.4
     - 0
     - 0
     - 15 cells touched (0.05%), 53.5%
   * - model studies, list size 5
     - reference model
     - error-rate, false-alarm and schedule studies
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - B-stepping top round 1
     - top at 1.250 ns against the B-stepping partition
     - GDS and sign-off (frozen refused, pending)
     - 50.7
     - 0
     - 10.7
     - 0
     - 0
     - 0 cells touched, L at 53.35%
   * - clean sign-off run
     - both revisions of both levels, commit f67539d
     - GDS, sign-off of four configurations, own checks, hand-off views
     - base 61.2 / 99.7, B 39.2 / 50.7 (partition / top)
     - 0
     - base 11.4 / 10.7, B 11.4 / 10.7
     - 0
     - 0
     - partition 53.5%, L at 53.35%
   * - utilization 1.0 rebuild
     - partition, top
     - GDS
     - flow 48.8 / 82.2
     - 0
     - flow 12.3 / 11.2
     - 0
     - not run
     - partition 53.5%, L at 53.35%; 1,575 and 5,099 hold buffers
   * - utilization run 1
     - partition, top
     - sign-off slack
     - 38.4 / 87.5
     - 0
     - 14.5 / 2.8
     - 0
     - not run
     - partition 53.1%; top cells 22,768, 3,762.3 um2
   * - utilization run 2
     - partition
     - GDS
     - flow 28.5
     - 0
     - flow 9.5
     - 0
     - not run
     - 53.1%, 982 hold buffers
   * - utilization run 3
     - partition, top
     - sign-off slack
     - 44.7 / flow 98.6
     - 0
     - 12.2 / flow 7.7
     - 0
     - not run
     - partition 52.05%, L at 52.10%
   * - B-stepping on the new base, partition round 1
     - partition at 1.250 ns
     - GDS, sign-off
     - 35.8
     - 0
     - 10.1
     - 0
     - 0
     - 216 cells of 27,136 touched (0.80%)
   * - B-stepping on the new base, top round 1
     - top at 1.250 ns
     - GDS, sign-off
     - 58.8
     - 0
     - 11.2
     - 0
     - 0
     - 0 cells touched
   * - clean sign-off run of release 1.1
     - both revisions of both levels, commit b1cf746
     - GDS, sign-off of four configurations, own checks, hand-off views
     - base 44.7 / 107.9, B 35.8 / 58.8 (partition / top)
     - 0
     - base 12.2 / 11.2, B 10.1 / 11.2
     - 0
     - 0
     - partition 52.05%, L at 52.10%
   * - hold buffers of release 1.1 by cause
     - both levels, release 1.1 databases
     - report on the routed databases
     - n/a
     - n/a
     - 12.2 / 11.2 (partition / top)
     - n/a
     - n/a
     - 908 / 3,856 hold buffers, 2,741 of the top's needed
   * - fast-corner arcs
     - both levels, release 1.1 databases
     - report on the routed databases
     - n/a
     - n/a
     - 14.9 / 12.8 at the ends that the flow reads better
     - n/a
     - n/a
     - n/a
   * - partition setup trace, runs 4 and 5
     - partition, 1.0 flow with the scan order; 1.1 flow without it
     - GDS, sign-off slack
     - 38.4 / 49.8
     - 0
     - n/a / 9.4
     - 0
     - not run
     - run 5 52.4%
   * - clock and hold, run 1
     - top, the router keeps nothing in hand
     - GDS, sign-off timing
     - 96.3
     - 0
     - 3.4
     - 0
     - not run
     - 2,145 hold buffers
   * - clock and hold, run 6
     - top, hold repaired once on extracted routes, fast corner alone
     - GDS, sign-off timing
     - 90.7
     - 0
     - 5.0
     - 0
     - not run
     - 1,092 hold buffers, clock report 36.4 ps
   * - clock and hold, run 9
     - top, late clock gates tapped ahead of their feeder
     - GDS, sign-off timing
     - 91.9
     - 0
     - 5.7
     - 0
     - not run
     - clock report 28.2 ps
   * - clock and hold, run 12
     - both levels, cut resistances in every extraction
     - GDS, whole sign-off (top stopped before DRC)
     - 52.9 / 117.1
     - 0
     - 3.8 / 3.9
     - 0
     - partition 0, top not run
     - top gate-level simulation failed
   * - clock and hold, run 13
     - top without the repair at global routing
     - GDS, sign-off timing and gate-level simulation
     - 67.3
     - 0
     - 3.6
     - 0
     - not run
     - 1,095 hold buffers, clock report 26.7 ps
   * - B-stepping of release 1.2, partition round 1
     - partition at 1.250 ns
     - GDS, sign-off
     - 37.1
     - 0
     - 3.8
     - 0
     - 0
     - 196 cells of 26,624 touched (0.74%)
   * - B-stepping of release 1.2, top round 1
     - top at 1.250 ns
     - GDS, sign-off
     - 38.1
     - 0
     - 3.6
     - 0
     - 0
     - 3 cells of 20,077 touched (0.01%)
   * - clean sign-off run of release 1.2
     - both revisions of both levels, commit 118455c
     - GDS, sign-off of four configurations, own checks, hand-off views
     - base 52.9 / 67.3, B 37.1 / 38.1 (partition / top)
     - 0
     - base 3.8 / 3.6, B 3.8 / 3.6
     - 0
     - 0
     - partition 51.63%, L at 51.88%
   * - list-8 trial placement
     - list-8 partition
     - placement
     - +88.1
     - 0
     - n/a
     - n/a
     - n/a
     - 6,840.8 (cells and taps)
   * - list-8 partition runs 1 to 3
     - list-8 partition
     - detailed route (1 clean; 2 and 3 stopped at extraction)
     - +29.6 (run 1)
     - 0
     - +5.8 (run 1)
     - 0
     - 0, 3, 167
     - 6,932.7
   * - list-8 partition run 4
     - list-8 partition
     - sign-off, 28 passed, record open
     - +53.3
     - 0
     - +0.9
     - 0
     - 0
     - 6,948.9
   * - list-8 top run 1
     - list-8 top
     - sign-off, 27 passed; design (macro name), levels and record failed
     - +86.9
     - 0
     - +3.8
     - 0
     - 0
     - 3,654.1
   * - clean sign-off run of the list-8 derivative
     - both derivative levels, commit 349a7c4
     - GDS, sign-off of both configurations, own checks, hand-off views
     - 53.3 / 86.9 (partition / top)
     - 0
     - 0.9 / 3.8
     - 0
     - 0
     - partition 52.16%, L at 52.04%
   * - B-stepping of the list-8 derivative, partition round 1
     - list-8 partition at 1.250 ns
     - GDS, sign-off (29 passed, record open)
     - 35.8
     - 0
     - 1.0
     - 0
     - 0
     - 140 cells of 45,798 touched (0.31%)
   * - B-stepping of the list-8 derivative, top round 1
     - list-8 top at 1.250 ns
     - GDS, sign-off (frozen and goals open as tool rows)
     - 57.4
     - 0
     - 3.8
     - 0
     - 0
     - no cell touched of 20,758
   * - top mutants with the list-8 vectors reseeded
     - list-8 top
     - sign-off mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 27 of 30, 18 of 20 caught
   * - released block rebuilt at the current scripts
     - both revisions of both levels, commit 8fb43ee
     - GDS, sign-off of four configurations with record, own checks, hand-off views
     - base 52.9 / 67.3, B 37.1 / 38.1 (partition / top)
     - 0
     - base 3.8 / 3.6, B 3.8 / 3.6
     - 0
     - 0
     - DEFs and netlists identical to release 1.2's
   * - clean sign-off run of release 2.1
     - both revisions of both derivative levels, commit 1e85d3d
     - GDS, sign-off of four configurations (B top open on two tool rows), own checks, hand-off views
     - base 53.3 / 86.9, B 35.8 / 57.4 (partition / top)
     - 0
     - base 0.9 / 3.8, B 1.0 / 3.8
     - 0
     - 0
     - partition 52.16%, L at 52.04%
   * - C-stepping of the released block, round 1
     - top at 1.250 ns, on the B-stepping top
     - GDS, sign-off without bench, drc, lvs and mutants; own checks
     - 38.1
     - 0
     - 3.6
     - 0
     - 0
     - 21 cells added and 3 removed of 20,077 (0.12%)
   * - clean sign-off run of release 1.3
     - three revisions of the released block, commit 4fd6019
     - GDS, sign-off of five configurations with record, own checks, hand-off views; release bars
     - base 52.9 / 67.3, B 37.1 / 38.1, C 38.1 (partition / top)
     - 0
     - base 3.8 / 3.6, B 3.8 / 3.6, C 3.6
     - 0
     - 0
     - base and B layouts identical to release 1.2's
   * - B-stepping disturbance goals over the release 1.2 bases
     - both B-stepping levels rebuilt at commit ae8abe5
     - GDS, sign-off with release bars of the two B-stepping configurations
     - 37.1 / 38.1 (partition / top)
     - 0
     - 3.8 / 3.6
     - 0
     - 0
     - 197 of 26,624 (0.740%) and 3 of 20,077 (0.0149%) by the goal

Hold figures of the placement rows come before the clock tree and before hold repair.
"Functional" is the same placement timed with ``scan_en`` held at 0, as the functional
sign-off mode holds it. The flow leaves ``scan_en`` free so that shift paths get hold repair, and the flow-mode figure
is then set by ``scan_en`` reaching the partitions. A routed row gives the sign-off
command's figures, with the built tree and extracted parasitics, and its DRC count covers
both the router's checker and the kit's deck.

.. toctree::

   2026-12-23-list-size
   2026-12-23-trial-placement
   2026-12-23-mutants
   2026-12-23-partition-routing
   2026-12-23-top-routing
   2026-12-23-equivalence
   2026-12-23-own-checks
   2026-12-23-boundary-clock
   2026-12-23-eco-partition-round1
   2026-12-23-model-studies
   2026-12-23-eco-top-round1
   2026-12-23-clean-signoff
   2026-12-23-routed-utilization
   2026-12-23-eco-partition-new-base
   2026-12-23-eco-top-new-base
   2026-12-23-clean-signoff-1-1
   2026-12-24-hold-causes
   2026-12-24-fast-corner-arcs
   2026-12-24-partition-setup
   2026-12-24-clock-and-hold
   2026-12-24-eco-partition-1-2
   2026-12-24-eco-top-1-2
   2026-12-24-clean-signoff-1-2
   2026-12-24-list-8-layout
   2026-12-24-top-gate-simulation
   2026-12-24-clean-signoff-l8
   2026-12-24-eco-l8-partition-round1
   2026-12-24-eco-l8-top-round1
   2026-12-24-released-block-rebuilt
   2026-12-24-clean-signoff-2-1
   2026-12-25-eco-c-top-round1
   2026-12-25-clean-signoff-1-3
   2026-12-25-disturbance-base
