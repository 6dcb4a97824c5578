# Hamble-PDCCH

Hamble-PDCCH is the NR PDCCH polar blind decoder of a DSS handset modem. It stores one
CORESET's soft bits from the PDCCH demapper, skips the LTE control region, extracts every
candidate of up to four search spaces (hashing, REG-bundle de-interleaving, descrambling,
de-rate-matching to a mother code of up to 512 bits), decodes each one with a
successive-cancellation list decoder of list size 5, and returns the DCIs whose CRC matches
one of the handset's RNTIs to the L1 control processor. It is built on ASAP7 in two levels:
the top `pdcch_blind_decoder` with eight 256x64 CORESET banks, and the hardened partition
`polar_list_decoder`, placed four times, each with six two-port register files.

![routed top level](runs/pictures/pdcch_blind_decoder_routed.png)

## Status

Both revisions are routed to GDS at both levels: the base (770 MHz, 1.299 ns) and the
B-stepping (800 MHz, 1.250 ns), which timing-ECO rounds make from the base's routed
databases with no logic change. In the clean run of commit `b1cf746` (run record "Clean
sign-off run of release 1.1"), `make signoff` built everything from an empty `build/` in
1 h 30 min, and the sign-off command gave **SIGNOFF PASS** on the base partition, the base
top and the B-stepping partition. The B-stepping top gives **SIGNOFF OPEN** (27 passed,
open: frozen, goals) on its two `tool:` rows alone: its ECO round found no path under its
margin and changed no cell, so its layout equals the base's, which the `frozen` check
refuses to compare ("frozen.start is the final layout itself"), and the disturbance goal
has no figure without it. `make eco-disturbance` (no cell touched) and the round's
equivalence to the base stand in.

Both levels route at 52% within half a point (52.05% in the partition, 52.10% over the L),
with outlines sized from the routed databases after the router's crosstalk buffering was
turned off, the scan chains were ordered by clock leaf and the hold margins were derived from
measured gaps (run record "Routed utilization at both levels"). The project's own checks pass
on both revisions, except the clock report, which finds 30.6 ps of skew among the top's own
registers against its 30 ps bound; it stands in `signoff/pending` with the three attempts that
missed it. Figures that rest on the macros' typical-only views (timing through them, power,
IR drop) are estimates.

**Release 1.1** is declared as the clean run of commit `b1cf746`, with the release bars of
the sign-off command run to the end on all four configurations (run record "Clean sign-off
run of release 1.1"): they pass on the base partition, the base top and the B-stepping
partition, and on the B-stepping top every bar passes but `frozen` and `goals`, which admit
no open item. The block is **not signed off**: the B-stepping top has its two open `tool:`
items, and the clock report is a listed miss. **Release 1.0** still builds from commit
`f67539d` (run record "Clean sign-off run of both revisions"), with the first outlines.

RTL freeze is declared at commit `0145e60`. The base routed databases are built by the RTL,
constraints and flow scripts of commit `b1cf746`; they stay as they are, and the B-stepping
is a scripted stage on them (`eco/`).

## Targets and results

Figures from the whole sign-off runs and own checks of the clean run at `b1cf746`
(recorded in `runs/signoff.csv`). "Partition" is one copy of `polar_list_decoder`, "top"
is `pdcch_blind_decoder` with the four copies as hardened blocks.

| target | limit | base partition | base top | B partition | B top | run |
|---|---|---|---|---|---|---|
| clock period | 1.299 ns base, 1.250 ns B | 1.299 | 1.299 | 1.250 | 1.250 | sign-off `period_ns` |
| setup at SS | slack >= 0 | +44.7 ps | +107.9 ps | +35.8 ps | +58.8 ps | sign-off |
| hold at FF | slack >= 0 | +12.2 ps | +11.2 ps | +10.1 ps | +11.2 ps | sign-off |
| flat timing across the hierarchy, both modes | slack >= 0 | | setup +45.0 ps (SS), hold +10.9 ps (FF) | | setup +32.3 ps (SS), hold +10.1 ps (FF) | `make flat-timing`, `make flat-timing-b` |
| clock report (skew, partition insertion, crossings) | within 30 ps | passes | top registers 30.6 ps (listed miss) | | top registers 30.6 ps (listed miss) | `make clock-report`, `make clock-report-b` |
| SLVT share | at most 25% base, 35% B | 0.4% | 1.3% | 0.7% | 1.3% | `make vt-share`, `make vt-share-b` |
| cells touched by the ECO | at most 6% | | | 216 of 27,136 (0.80%) | 0 of 22,759 | `make eco-disturbance` |
| static IR drop | 1.5% per level | 1.02% | 1.17% | 1.05% | 1.21% | sign-off |
| power at the workload | | 32.9 mW | 169.0 mW | 34.1 mW | 174.3 mW | sign-off (estimate) |
| utilization, routed | 52% within half a point | 52.05% (50.93% placed) | 52.10% over the L (51.72% placed) | 52.05% | 52.10% | routed targets check |
| die area | 11,100 to 11,700 / 138,000 to 148,000 um2 | 11,453 | 142,884 | 11,453 | 142,884 | sign-off goal |
| clock skew at the registers | | 15.1 ps | 30.6 ps | 15.1 ps | 30.6 ps | sign-off |
| decode cycles, 512-bit candidate | at most 2,400 | 2,008 | | 2,008 | | testbench `bench_decode_cycles` |
| cycles per candidate, sustained | at most 600 | | 447 | | 447 | testbench `bench_cycles_per_candidate` |
| mutants caught (all, control) | 26 of 30, 14 of 20 | 28, 18 | 27, 18 | 28, 18 | 27, 18 | sign-off `mutants` |
| DRC, LVS, routing | clean | clean | clean | clean | clean | sign-off |
| equivalence | proved | RTL and placed, routed | routed | round 1 to base | round 1 to base | sign-off `equiv`, `rtl`; `make equiv-place`, `make equiv-b` |

The mission figures of the requirements (about 112,000 cells and 44 SRAM macros) were
estimated at a list size of 8. The list size was set to 5 by the plan's rule, within the
accepted range of 4 to 8 and nearest 24,000 cells at the first synthesis (run record "List
size from the first synthesis"). The block as built has 8 + 4 x (5 + 1) = 32 macros,
113,673 cells after synthesis (sign-off `all_levels_cells`) and 131,303 placed and routed
cells (4 x 27,136 + 22,759) in the clean run.

## Open items

- The clock report finds 30.6 ps (SS) and 30.2 ps (FF) of skew among the top's own
  registers, against its 30 ps bound, on both revisions; it stands in `signoff/pending` with
  its cause and the three attempts that missed it.
- The B-stepping top's `frozen` check and disturbance goal stay open as `tool:` rows (see
  Status).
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
- `duplicates` lists the four partition instances in the top RTL, shared lines of the two
  levels' clock hooks and of the two four-state benches, and repeated fault targets in
  `tests/checks.mk`; they are left as they are.

## Building and testing

The project needs OpenROAD-flow-scripts with the ASAP7 platform, the team's synthesis,
router, simulator and equivalence tools (versions, and which tool runs each step, are in
`tools/README.rst`), Verilator, Python 3 with numpy, and the machine's `signoff` command,
which is the project's sign-off: only its SIGNOFF PASS signs a level off.

    make ci              # the test command: model, documents, function checks, placement, equivalence, early checks
    make signoff         # both revisions of both levels to GDS, sign-off, own checks and hand-off views
    make release         # the sign-off command's release bars on all four configurations
    make eco-partition   # the B-stepping rounds of the partition (eco-top for the top)
    make handoff         # GDS, LEF, Liberty, netlist, SPEF and SDC of each level and revision
    make own-check-faults # each own check on a damaged input, which must fail
    make slot-index-check # both testbenches with the slot index checker bound into every decoder
    make hold-report     # hold buffers of both routed levels by endpoint class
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
