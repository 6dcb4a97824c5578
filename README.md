# Hamble-PDCCH

Hamble-PDCCH is the NR PDCCH polar blind decoder of a DSS handset modem. It stores one
CORESET's soft bits from the PDCCH demapper, skips the LTE control region, extracts every
candidate of up to four search spaces (hashing, REG-bundle de-interleaving, descrambling,
de-rate-matching to a mother code of up to 512 bits), decodes each one with a
successive-cancellation list decoder of list size 5, and returns the DCIs whose CRC matches
one of the handset's RNTIs to the L1 control processor. It is built on ASAP7 in two levels:
the top `pdcch_blind_decoder` with eight 256x64 CORESET banks, and the hardened partition
`polar_list_decoder`, placed four times, each with six two-port register files. A second
product, the list-8 derivative (`pdcch_blind_decoder_l8` with four `polar_list_decoder_l8`),
decodes with a list of 8 and holds 44 macros.

![routed top level](runs/pictures/pdcch_blind_decoder_routed.png)

## Status

Both revisions are routed to GDS at both levels: the base (770 MHz, 1.299 ns) and the
B-stepping (800 MHz, 1.250 ns), which timing-ECO rounds make from the base's routed
databases with no logic change. In the clean run of commit `118455c` (run record "Clean
sign-off run of release 1.2"), `make signoff` built everything from an empty `build/` in
1 h 37 min, and the sign-off command gave **SIGNOFF PASS** on all four configurations: the
base partition, the base top, the B-stepping partition and the B-stepping top. The
B-stepping top's round now changes three cells, so its `frozen` check and disturbance goal
compare it with the base, and the two `tool:` rows of release 1.1 are gone.

Release 1.2 repairs hold once, on the extracted routes and with the fast corner alone as
sign-off times it, and balances the top's clock tree on its extracted trial (run records
"Hold buffers of release 1.1 by cause" and "Clock and hold repair of release 1.2"). The top
carries 1,095 hold buffers (3,856 in release 1.1) and the partition 396 (908). Both levels
route at 52% within half a point (51.63% in the partition, 51.88% over the L) on the outlines
of release 1.1. The project's own checks pass on both revisions, the clock report included
(26.7 ps among the top's registers at SS against 30 ps). Figures that rest on the macros'
typical-only views (timing through them, power, IR drop) are estimates.

**Release 1.2** is declared as the clean run of commit `118455c`, with the release bars of
the sign-off command run to the end on all four configurations (run record "Clean sign-off
run of release 1.2"): they pass on all four, with `lock` checked. **Release 1.1** still builds from commit `b1cf746`
and **release 1.0** from commit `f67539d`. The released block was rebuilt from an empty
`build/` at commit `8fb43ee`, with the flow scripts that both products now share (run record
"Released block rebuilt at the current scripts"): all four configurations gave SIGNOFF PASS
with `record` passing against `runs/signoff.csv`, the own checks passed, and the routed DEFs
and netlists of all four are identical byte for byte to those of release 1.2's clean run,
whose GDS files differ from the new ones only in their dates.

**Release 2.0** adds the list-8 derivative, a second product at the list size of 8 that the
requirements plan: `polar_list_decoder_l8` and `pdcch_blind_decoder_l8`, with 44 macros
(specification, chapter List-8 derivative). It was signed off at 1.299 ns only. In the clean run of commit `349a7c4` (run record "Clean sign-off run of
the list-8 derivative"), `make signoff-l8` built both of its levels from an empty `build/`,
and the sign-off command gave **SIGNOFF PASS** on both; the project's own checks pass on
it, the hand-off views are written, and the release bars pass on both with `lock` checked.
Release 2.0 is declared from that run. Its sources are the released ones with the module
names and the list size changed (`make l8-sources`), and `make l8/TARGET` runs any target
under its names. `make signoff` still builds the released block alone, and release 1.2
still builds from commit `118455c`. What stays open in release 2.0 is listed under Open
items: the derivative partition's thin hold margin, the surviving mutants at list 8 and the
slot index checker's blind spot there.

**Release 2.1** adds the derivative's B-stepping at 800 MHz, made by timing-ECO rounds on
its routed databases of release 2.0 under the released B-stepping's rules (specification,
section B-stepping of the derivative). In the clean run of commit `1e85d3d` (run record "Clean sign-off run of release 2.1"), `make
signoff-l8` built both revisions of both derivative levels from an empty `build/` in 2 h
52 min, ran the sign-off command on all four configurations and the own checks on both
revisions, and wrote the hand-off views of both. Three configurations gave **SIGNOFF PASS**:
`polar_list_decoder_l8`, `pdcch_blind_decoder_l8` and `polar_list_decoder_l8_b`. The
B-stepping top `pdcch_blind_decoder_l8_b` gave **SIGNOFF OPEN**, with 27 checks passed and
only `frozen` and its disturbance goal open: its round found no end under its aim and changed
no cell, and the sign-off command refuses to compare a layout with an identical start. Both
stay listed as `tool:` rows in `signoff/pending`, with the project's disturbance count and
the round's equivalence proof standing in, so **the B-stepping top of the derivative is not
signed off** by the command. Every own check passed on both revisions. The partition's round
touched 140 of its 45,798 cells (0.31%) and took setup at SS to +35.8 ps at 1.250 ns, with
hold at FF at +1.0 ps; flat timing across the hierarchy at 1.250 ns meets by +35.2 ps (SS)
and +1.0 ps (FF). Release 2.1 is declared from that run, with the open top listed: release
2.0 still builds from commit `349a7c4`, and the released block's scripts are unchanged since
commit `8fb43ee`, at which it was rebuilt. The release bars, run in the project on that
build with `lock` checked, pass on `polar_list_decoder_l8` (30 passed) and
`pdcch_blind_decoder_l8` (31 passed) and `polar_list_decoder_l8_b` (30 passed). Those of
the B-stepping top cannot pass while its two `tool:` rows are open; their run was stopped
before its end, with 25 checks passed and `frozen` failed (run record "Clean sign-off run of
release 2.1").

RTL freeze is declared at commit `0145e60`. The base routed databases are built by the RTL,
constraints and flow scripts of commit `118455c`; they stay as they are, and the B-stepping
is a scripted stage on them (`eco/`).

## Targets and results

Figures from the whole sign-off runs and own checks of the clean run of release 1.2 at
`118455c` (the same at `8fb43ee`), and for the list-8 columns (L8 for the base, L8 B for its
B-stepping) of the clean run of the derivative at `1e85d3d` (all recorded in
`runs/signoff.csv`). "Partition" is one copy of `polar_list_decoder` (or
`polar_list_decoder_l8`), "top" is `pdcch_blind_decoder` (or `pdcch_blind_decoder_l8`)
with the four copies as hardened blocks.

| target | limit | base partition | base top | B partition | B top | L8 partition | L8 top | L8 B partition | L8 B top | run |
|---|---|---|---|---|---|---|---|---|---|---|
| clock period | 1.299 ns base, 1.250 ns B | 1.299 | 1.299 | 1.250 | 1.250 | 1.299 | 1.299 | 1.250 | 1.250 | sign-off `period_ns` |
| setup at SS | slack >= 0 | +52.9 ps | +67.3 ps | +37.1 ps | +38.1 ps | +53.3 ps | +86.9 ps | +35.8 ps | +57.4 ps | sign-off |
| hold at FF | slack >= 0 | +3.8 ps | +3.6 ps | +3.8 ps | +3.6 ps | +0.9 ps | +3.8 ps | +1.0 ps | +3.8 ps | sign-off |
| flat timing across the hierarchy, both modes | slack >= 0 | | setup +43.7 ps (SS), hold +3.6 ps (FF) | | setup +32.2 ps (SS), hold +3.6 ps (FF) | | setup +50.6 ps (SS), hold +1.0 ps (FF) | | setup +35.2 ps (SS), hold +1.0 ps (FF) | `make flat-timing`, `make flat-timing-b`, `make own-checks-l8-b` |
| clock report (skew, partition insertion, crossings) | within 30 ps | passes | passes, top registers 26.7 ps | | passes, top registers 26.7 ps | passes | passes, top registers 24.8 ps | passes | passes, top registers 24.8 ps | `make clock-report`, `make clock-report-b` |
| hold buffers | | 396 | 1,095 | | | 441 | 1,118 | 441 | 1,118 | `make hold-causes` |
| SLVT share | at most 25% base, 35% B and L8 | 0.4% | 0.9% | 0.6% | 0.9% | 2.0% | 1.3% | 2.1% | 1.3% | `make vt-share`, `make vt-share-b`, `make own-checks-l8-b` |
| cells touched by the ECO | at most 6% | | | 196 of 26,624 (0.74%) | 3 of 20,077 (0.01%) | | | 140 of 45,798 (0.31%) | 0 of 20,758 | `make eco-disturbance`, `make own-checks-l8-b` |
| static IR drop | 1.5% per level | 1.02% | 1.17% | 1.05% | 1.21% | 1.03% | 1.30% | 1.07% | 1.35% | sign-off |
| power at the workload | | 32.9 mW | 168.8 mW | 34.0 mW | 174.1 mW | 49.5 mW | 235.4 mW | 51.2 mW | 242.9 mW | sign-off (estimate) |
| utilization, routed | 52% within half a point | 51.63% | 51.88% over the L | 51.63% | 51.88% over the L | 52.16% | 52.04% over the L | 52.16% | 52.04% over the L | routed targets check |
| die area | 11,100 to 11,700 / 138,000 to 148,000 um2; L8 16,000 to 20,500 / 186,000 to 242,000 um2 | 11,453 | 142,884 | 11,453 | 142,884 | 18,046 | 210,681 | 18,046 | 210,681 | sign-off goal |
| clock skew at the registers | | 15.1 ps | 26.8 ps | 15.6 ps | 26.8 ps | 29.3 ps | 24.8 ps | 29.5 ps | 24.8 ps | sign-off |
| decode cycles, 512-bit candidate | at most 2,400 | 2,008 | | 2,008 | | 2,008 | | 2,008 | | testbench `bench_decode_cycles` |
| cycles per candidate, sustained | at most 600 | | 447 | | 447 | | 456 | | 456 | testbench `bench_cycles_per_candidate` |
| mutants caught (all, control) | 26 of 30, 14 of 20 | 28, 18 | 27, 18 | 28, 18 | 27, 18 | 28, 17 | 27, 18 | 28, 17 | 27, 18 | sign-off `mutants` |
| DRC, LVS, routing | clean | clean | clean | clean | clean | clean | clean | clean | clean | sign-off |
| equivalence | proved | RTL and placed, routed | routed | round 1 to base | round 1 to base | RTL and routed | routed | round 1 to base | round 1 to base | sign-off `equiv`, `rtl`; `make equiv-place`, `make equiv-b` |

The L8 and L8 B columns come from `make signoff-l8`, which runs the same sign-off and own
checks under the derivative's names, with its SLVT limit at 35% in both revisions. The L8 B
top's layout is the L8 top's, because its round changed no cell; its sign-off verdict is
SIGNOFF OPEN on the two `tool:` rows of `signoff/pending` (see Open items).

The mission figures of the requirements (about 112,000 cells and 44 SRAM macros) were
estimated at a list size of 8. The list size was set to 5 by the plan's rule, within the
accepted range of 4 to 8 and nearest 24,000 cells at the first synthesis (run record "List
size from the first synthesis"). The block as built has 8 + 4 x (5 + 1) = 32 macros,
113,646 cells after synthesis (sign-off `all_levels_cells`) and 126,573 placed and routed
cells (4 x 26,624 + 20,077) in the clean run.

## Open items

- The derivative's partition meets hold by +0.9 ps at FF in sign-off and by +1.0 ps inside
  the copies in flat timing, against the flow's 5 ps margin (the flow reads +3.1 ps). It
  passes, but with less margin than the released partition (+3.8 ps). The B-stepping's round
  left it at +1.0 ps, because none of its changes lies on those paths (the regfiles' write
  data).
- The derivative's B-stepping top is not signed off by the sign-off command: its round changed
  no cell, so `frozen` refuses to compare the layout with its identical start and the
  disturbance goal has no figure. Both stand as `tool:` rows in `signoff/pending`;
  `make eco-disturbance` (no cell touched) and the equivalence of the round's database to the
  base stand in. Its release bars fail on the same two items.
- The derivative's four-state check runs on the RTL, which both revisions share. The
  partition's four-state bench was run once on the B-stepping netlist: `cand_ready`,
  `res_valid` and `res_last` are known after reset, but `scan_out` is not, because the chains'
  last flops have no reset value where the RTL ties the outputs low. It is not a standing
  check. No standing check holds the B-stepping's macros, copies and supply nets to the
  base's; they were compared once and are identical (design review case E4).
- Weaknesses found at list 8: the slot index checker cannot fire there, because every 3-bit
  index names one of the 8 slots; the top's four-state check passes with the partition's
  ungated result reset planted, which only the partition's own check catches (not checked at
  list 5). Partition mutant 99 (a path pointer of stage 0 taken from the parent outside a
  selection) survives: of its 48 copies only the 8 of stage 0 pass every test, and no input
  was found that shows them, because the pointer they corrupt only serves paths that neither
  win nor change the list order; that is not proved. Top mutants 5 and 96 (one CRC parity
  bit and one partial-sum group of one path in `u_decoder3`) are now caught: the list-8 knee
  vectors' DCIs of the fourth decoder were reseeded, and all 72 copies of both faults fail
  the top testbench when applied by hand from zero start values, so the top catches 27 of 30
  and 18 of 20. Mutant 96 freezes a partial-sum group at whatever value its register starts
  with, and for 12 of the 128 pairs of path and start value of its own group (and 34 of 192
  sampled for other groups) no vector was found that shows it; those were not searched
  further. The other survivors at list 8 are the changes that survive at list 5.
- The derivative partition's drop is analysed with its 32 M6 supply stripes as ideal
  sources, as the released partition's is; the top's M7 straps cross each of them, but that
  landing is not modelled in the partition's own analysis (design review case F7).
- The top's gate-level simulation after the repair at global routing is traced (run record
  "Gate-level simulation of the top after the repair at global routing"): one pin swap of an
  XNOR2 in the ingest put a term in the same operand order as the opener decode, and the
  simulator that sign-off builds its model with computed that shared term only at time zero.
  The netlist was correct; a rebuild of the same model without that optimization and the
  project's own simulator both pass. The released netlists of both levels and revisions carry
  no such term. The top keeps the repair out as in release 1.2; a repair without pin swaps
  passed the simulation but was not routed or signed off.
- The router's hold repair adds about twice the buffers in a session with the fast corner
  alone as in one with both corners, for the same endpoints and slacks; the cause was not
  found. Sign-off reads 3.1 to 5.8 ps less hold than the flow at the top, most of it on the
  crossings' `clk` trunks, which it extracts without their wider spacing; the margins cover it.
- Design review case 22: the slot, holder and pointer indexes are checked against the list
  size in every testbench run (`make slot-index-check`), which shows that no run reaches the
  reads past the end, but that is no proof for every input. The sign-off command keeps a
  testbench out of the design's internals, so the checker runs in the simulator beside it.
- Nine surviving mutants (four in the partition, five at the top) are listed in the mutant
  run record as changes that no port can show; the sign-off command's own proof of them
  timed out, so that rests on reading the RTL.
- A list of 5 needs 0.15 to 0.25 dB more than a list of 8 for the same block error rate
  (run record "Reference model studies at list size 5"); no limit is set on it.
- The top testbench checks the decode-cycle maximum exactly only while the DCI output is
  always ready, and a lower bound under back-pressure.
- `duplicates` lists the derivative's generated sources beside the released ones they are
  written from, the four partition instances in the top RTL, shared lines of the two
  levels' clock hooks and of the two four-state benches, repeated fault targets in
  `tests/checks.mk`, and the legalize-and-reroute steps that the hold stage
  (`flow/common/reroute.tcl`) shares with the B-stepping's round script, which stays as it is;
  they are left as they are.

## Building and testing

The project needs OpenROAD-flow-scripts with the ASAP7 platform, the team's synthesis,
router, simulator and equivalence tools (versions, and which tool runs each step, are in
`tools/README.rst`), Verilator, Python 3 with numpy, and the machine's `signoff` command,
which is the project's sign-off: only its SIGNOFF PASS signs a level off.

    make ci              # the test command: model, documents, function checks, placement, equivalence, early checks
    make signoff         # both revisions of both levels to GDS, sign-off, own checks and hand-off views
    make release         # the sign-off command's release bars on all four configurations
    make signoff-l8      # both revisions of the list-8 derivative to GDS, sign-off, own checks and hand-off views
    make release-l8      # the release bars on all four derivative configurations
    make eco-l8          # the derivative's B-stepping rounds at both levels
    make pictures-l8-b   # the derivative's B-stepping partition with the cells its round touched
    make eco-partition   # the B-stepping rounds of the partition (eco-top for the top)
    make handoff         # GDS, LEF, Liberty, netlist, SPEF and SDC of each level and revision
    make own-check-faults # each own check on a damaged input, which must fail
    make slot-index-check # both testbenches with the slot index checker bound into every decoder
    make hold-report     # hold buffers of both routed levels by endpoint class
    make hold-causes     # hold buffers of both routed levels by clock pair and cause
    make arc-gap         # fast-corner hold as the flow and as sign-off read it
    make power-classes   # power of all four configurations by class
    make studies         # the reference model's studies
    make place           # partition through placement
    make final views     # partition to GDS and its views for the top
    make top-final       # top to GDS with the partitions merged
    make pictures        # small layout pictures for runs/

`.ci/run` installs the packages it needs and calls `make ci`. `build/` holds every built file
and is never committed.

## Where things are

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `top/`, `extractor/`, `decoder/`, and the macro and clock-gate wrappers in `common/` |
| `models/` | simulation models of the three macros |
| `tb/` | self-checking testbenches of both levels |
| `model/` | bit-exact reference model, transmitter, studies and the vector generator |
| `tests/` | test vectors (`cases/`), the CI driver and the project's own checks |
| `constraints/` | SDC of both levels, by mode |
| `eco/` | the B-stepping: period patches, round scripts and the disturbance count |
| `flow/` | flow settings and the floorplan, pin, macro, grid and clock scripts of each level |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, decoding, model, integration notes and design review |
| `runs/` | the run table, run records and layout pictures |
