Clock at the partition boundary
===============================

The flat clock report of the second top routing pass (Clock tree, routing and sign-off of the
top, section Flat timing) found the registers of the four decoder copies 38 to 46 ps after the
top registers beside them at SS, where the clock script had placed them 11 to 15 ps ahead. This
record finds the cause, tries taps chosen on the extracted tree, and ends with both fixes in
place: views that carry the partition's wires, and the third pass's taps (section Adopted). Every arrival below is the clock report's midpoint of early and late
arrival, unless it is marked as a late arrival.

Cause
-----

Two errors add up at the boundary. The larger one is in the partition's timing views. Their
insertion (``max_clock_tree_path``, 168.9 ps at SS and 97.6 ps at FF at zero input slew) is the
partition's tree without its wires: the views step extracts the routed partition, but the
extraction never reaches the timer before the model is written. Timed alone, the partition
gives these late arrivals at SS:

.. list-table:: partition tree at SS, late arrivals with OCV
   :header-rows: 1

   * - parasitics
     - mean register (ps)
     - latest register (ps)
   * - none, as the views are written
     - 164.2
     - 177.3 (the view's 168.9 with 5% OCV)
   * - the partition's signed-off SPEF
     - 218.2
     - 230.7

Views written from the same database with the extraction read into the timer give 221.2 ps at
SS and 132.8 ps at FF. The top's tree builder balances each copy by the view, so the copies come
out about 50 ps late at SS and about 35 ps late at FF in flat timing.

The smaller error is the placement estimate of the top's own tree. On the routed top of the
second pass, the estimate and the sign-off extraction give these late arrivals at SS:

.. list-table:: top tree at SS, late arrivals with OCV
   :header-rows: 1

   * - sinks
     - placement estimate (ps)
     - extracted (ps)
   * - top scan flops, mean
     - 412.5
     - 379.8
   * - partition clock pins
     - 226.8 to 230.7
     - 200.0 to 209.9
   * - top registers beside the partitions, means
     - 405.9 to 411.2
     - 373.0 to 386.0

The estimate's excess grows along the trunk: 9 ps after the root buffer, 24 ps at the partition
pins five levels down and 30 to 35 ps at the flops ten levels down, mostly because it prices
the trunk wires with about a quarter more capacitance than extraction finds. The pins and the
flops move together, so the estimate puts the copies only 6 to 11 ps early relative to their
neighbours. Setting the clock wire values (``set_wire_rc -clock``) left the router's estimate
of the tree unchanged to 0.1 ps, because it prices the trunks by their routing layers.

Taps on the extracted tree
--------------------------

The clock script was changed to route and extract the whole design once after the tree (global
and detailed routing and extraction with the platform's rules, about 4 s), to read the trunk
and neighbour arrivals from that extraction, and to move each partition clock pin behind one or
two buffers to the trunk net that brings it closest to its target: the neighbours' mean less
the view's insertion at the pin's slew, both without OCV. The trial wires were removed before
repair. The extraction matched sign-off to within 2 ps on the top flops (378.0 against 379.8)
and 2 to 7 ps on the pins. It showed that, by the views, the pins stood already within 8 ps of
their targets:

.. code-block:: text

   clock tree: u_decoder0 clock pin 188.2 ps extracted, insertion 173.7 ps, top registers beside it 355.5 ps, pin target 181.8 ps
   clock tree: u_decoder1 clock pin 190.6 ps extracted, insertion 173.6 ps, top registers beside it 356.6 ps, pin target 183.0 ps
   clock tree: u_decoder2 clock pin 192.8 ps extracted, insertion 173.8 ps, top registers beside it 363.7 ps, pin target 190.0 ps
   clock tree: u_decoder3 clock pin 192.8 ps extracted, insertion 172.0 ps, top registers beside it 365.2 ps, pin target 193.2 ps

Three passes were routed and timed at sign-off (``--only timing``), each followed by the
project's clock report and flat timing:

1. Taps without a bound moved three copies. The boundary closed by 4 to 14 ps at SS, but two
   of the taps loaded ``clknet_3_1__f_clk`` by 4.5 fF, which clocks ``u_result_slice3``, and the
   skew of the top's registers rose from 29.2 to 32.8 ps, above the clock report's 30 ps.
2. Taps were bounded to 1 ps of delay on the other loads of the tapped net, with the smallest
   tree buffer at the tap. Only ``u_decoder1`` moved, to ``clknet_2_0_0_clk``. The legalization
   for the trial changed the later repair, and flat setup fell to +42.7 ps on the LLR input port
   path ``llr_data[60]`` to ``u_ingest.complete``, which has nothing to do with the partitions.
3. As pass 2, with the placement and orientations put back after the trial. Only ``u_decoder1``
   moved again and gained 7 ps, while the other copies drifted by 2 to 6 ps with the repair,
   and the top's register skew read 31.9 ps.

.. list-table:: partition port registers less the top registers beside them (ps)
   :header-rows: 1

   * - copy
     - SS, second routing pass
     - SS, pass 1
     - SS, pass 3
     - FF, second routing pass
     - FF, pass 1
     - FF, pass 3
   * - ``u_decoder0``
     - +42.7
     - +29.1
     - +44.6
     - +31.8
     - +24.8
     - +32.7
   * - ``u_decoder1``
     - +45.6
     - +31.8
     - +38.5
     - +32.9
     - +25.1
     - +28.8
   * - ``u_decoder2``
     - +39.5
     - +35.1
     - +45.2
     - +32.6
     - +29.1
     - +35.2
   * - ``u_decoder3``
     - +38.3
     - +31.4
     - +43.0
     - +38.2
     - +33.4
     - +40.4

.. list-table:: timing of each pass
   :header-rows: 1

   * - figure
     - second routing pass
     - pass 1
     - pass 2
     - pass 3
   * - skew of the top's ``clk`` registers, SS (ps)
     - 29.2
     - 32.8
     - 30.4
     - 31.9
   * - flat setup WNS, SS, func / scan_shift (ps)
     - +70.5 / +4,648.9
     - +70.5 / +4,640.1
     - +42.7 / +4,654.2
     - +70.5 / +4,654.9
   * - flat hold WNS, FF, func / scan_shift (ps)
     - +10.0 / +10.0
     - +10.4 / +10.4
     - +10.3 / +10.3
     - +10.7 / +10.7
   * - flat hold WNS, SS (ps)
     - +30.0
     - +25.4
     - +25.5
     - +27.6
   * - top setup / hold at sign-off (ps)
     - +118.0 / +9.9
     - +130.0 / +10.4
     - +81.5 / +10.3
     - +112.3 / +10.7
   * - hold buffers, after the tree and at global routing
     - 2,135 and 2,178
     - 1,781 and 2,523
     - 1,803 and 2,498
     - 1,808 and 2,461
   * - cells (taps and fill aside)
     - 29,738
     - 29,648
     - 29,511
     - 29,426

The flat setup WNS of +70.5 ps is the survivor loop inside each copy
(``u_sorter.operand_parent[16]`` to ``u_survivor.stage2[99]``), which the boundary clock cannot
move. The paths across the boundary kept at least +264 ps of setup at SS and +36 ps of hold at FF
in every pass. Taps chosen by the views can gain at most the estimate's 6 to 11 ps, which is
the size of the drift that any change to the script causes in the repair, so the clock script
and the top were left as they were. The top was rebuilt with the unchanged script, and its
netlist and DEF are identical to those of the second routing pass.

Views with wires
----------------

To check the cause, views were written from the routed partition with its extraction read into
the timer, and the top was taken through the tree, routing and GDS against them with the pass 3
script, outside the top's own build folder. These views are not the ones that sign-off reads,
so the run was timed with the flow's own extraction (which reads the boundary 1 to 3 ps lower
than sign-off's on pass 1) and not signed off. The tree builder then made the whole ``clk``
tree about 20 ps later so that the copies could be balanced, and the clock report passed every
check:

.. list-table:: partition port registers less the top registers beside them, views with wires (ps)
   :header-rows: 1

   * - copy
     - SS
     - FF
   * - ``u_decoder0``
     - -1.4
     - +4.8
   * - ``u_decoder1``
     - +0.8
     - +6.5
   * - ``u_decoder2``
     - -19.5
     - -2.8
   * - ``u_decoder3``
     - -14.3
     - +2.8

The skew of the top's registers was 27.7 ps at SS, and the flow's final report gave +94.8 ps of
setup and +9.6 ps of hold. The target puts the view's latest register, about 12 ps after the
copy's mean, level with the neighbours' mean, so ``u_decoder2`` (moved to ``clknet_2_0_0_clk``)
and ``u_decoder3`` came out early. ``u_decoder0`` and ``u_decoder1`` kept branches that the
estimate had left 13 to 15 ps late, and the two errors cancelled. Views that carry the
partition's wires therefore close the boundary to within the clock report's bounds.

Adopted
-------

The views step now writes the extraction to SPEF and reads it back before the model is
written, so the views give 221.2 ps of insertion at SS at the smallest slew instead of
168.9 ps. The top's clock script is the third pass's: it routes and extracts once after the
tree, and taps each partition clock pin from the view's insertion and the extracted trunk.
The top was synthesized again against the new views and taken to GDS
(``make top-place top-final``, 2 min 16 s on eight threads, 30,313 cells), and timed by the
sign-off command (``--only timing``) and by the project's clock report and flat timing.

.. code-block:: text

   clock tree: u_decoder0 keeps clknet_leaf_0_clk, 12.2 ps from its target
   clock tree: u_decoder1 keeps clknet_leaf_0_clk, 4.0 ps from its target
   clock tree: u_decoder2 on clknet_2_0_0_clk through 1 buffers, 155.6 ps extracted and estimated, 7.8 ps from its target
   clock tree: u_decoder3 keeps clknet_leaf_1_clk, 13.0 ps from its target

.. list-table:: partition insertion against the top registers, clock report (ps)
   :header-rows: 1

   * - copy
     - before, SS
     - adopted, SS
     - before, FF
     - adopted, FF
   * - ``u_decoder0``
     - +39.6
     - -5.9
     - +31.8
     - +1.0
   * - ``u_decoder1``
     - +42.8
     - -7.0
     - +32.9
     - +0.0
   * - ``u_decoder2``
     - +46.2
     - -13.1
     - +32.6
     - -0.6
   * - ``u_decoder3``
     - +47.4
     - +3.6
     - +38.2
     - +11.5

The clock report now passes at both corners (skew, insertion, crossings within 9.0 ps, port
registers). The top's sign-off timing gives setup +99.7 ps and hold +10.7 ps at 1.299 ns,
and flat timing gives setup +70.5 ps at SS (the survivor loop inside the copies, as before)
and hold +10.7 ps at FF, in both modes.

Not run
-------

The three passes and the experiment were timed with ``--only timing`` alone. The adopted
version's whole sign-off run, at both periods, is in the run record "Clean sign-off run of
both revisions".
