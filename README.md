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
databases with no logic change. In the clean run of commit `f67539d` (run record "Clean
sign-off run of both revisions"), `make signoff` built everything from an empty `build/`,
and the sign-off command gave **SIGNOFF PASS** on three of the four configurations. The
fourth, the B-stepping top, fails only the `frozen` check and the disturbance goal built on
it: its ECO round found no path under its margin and changed no cell, so its layout equals
the base's, which the check refuses to compare. Both items stand in `signoff/pending` as
`tool:` rows, with `make eco-disturbance` (0 cells touched) and the round's equivalence to
the base standing in; with them a whole run of the B-stepping top gives **SIGNOFF OPEN**
(29 passed, open: frozen, goals). The release bars (`signoff run --release`) passed on the base and
B-stepping partitions and on the base top. On the B-stepping top the release run failed
`frozen` at once, as the release bars admit no open item, and it was stopped unfinished at
the end of the session.

The project's own checks pass on both revisions (four-state simulation after reset, scan
shift through all 4 + 20 chains of the routed netlists, flat timing at both corners in both
modes, clock report, SLVT share, equivalence of each ECO round, disturbance count), except
the targets check of the routed databases, which fails on utilization at both levels and
stands as a listed miss in `signoff/pending`. Figures that rest on the macros' typical-only
views (timing through them, power, IR drop) are estimates.

**Release 1.0** is declared as the clean run of commit `f67539d`, with the remaining misses
listed in `signoff/pending`. The block is **not signed off**: the B-stepping top has open
sign-off items, and the routed utilization of both levels misses the specification's 52%.

RTL freeze is declared at commit `0145e60`. The base routed databases are built by the RTL,
constraints and flow scripts of commit `f67539d`; they stay as they are, and the B-stepping
is a scripted stage on them (`eco/`).

## Targets and results

Base figures from the whole sign-off runs and own checks of the clean run at `f67539d`
(recorded in `runs/signoff.csv`); B-stepping figures from the same run. "Partition" is one
copy of `polar_list_decoder`, "top" is `pdcch_blind_decoder` with the four copies as hardened
blocks.

| target | limit | base partition | base top | B partition | B top | run |
|---|---|---|---|---|---|---|
| clock period | 1.299 ns base, 1.250 ns B | 1.299 | 1.299 | 1.250 | 1.250 | sign-off `period_ns` |
| setup at SS | slack >= 0 | +61.2 ps | +99.7 ps | +39.2 ps | +50.7 ps | sign-off |
| hold at FF | slack >= 0 | +11.4 ps | +10.7 ps | +11.4 ps | +10.7 ps | sign-off |
| flat timing across the hierarchy, both modes | slack >= 0 | | setup +70.5 ps (SS), hold +10.7 ps (FF) | | setup +36.6 ps (SS), hold +10.7 ps (FF) | `make flat-timing`, `make flat-timing-b` |
| clock report (skew, partition insertion, crossings) | within 30 ps | passes | passes | | passes | `make clock-report`, `make clock-report-b` |
| SLVT share | at most 25% base, 35% B | 2.9% | 4.7% | 2.9% | 4.7% | `make vt-share`, `make vt-share-b` |
| cells touched by the ECO | at most 6% | | | 15 of 27,817 (0.05%) | 0 of 30,313 | `make eco-disturbance` |
| static IR drop | 1.5% per level | 1.10% | 1.13% | 1.14% | 1.17% | sign-off |
| power at the workload | | 32.9 mW | 169.1 mW | 34.0 mW | 174.3 mW | sign-off (estimate) |
| utilization, routed | 52% | 53.5% (52.0% placed) | 53.35% over the L (52.4% placed) | 53.5% | 53.35% | routed targets check (listed miss) |
| die area | 11,100 to 11,250 / 138,000 to 139,000 um2 | 11,223 | 138,831 | 11,223 | 138,831 | sign-off goal |
| clock skew at the registers | | 17.8 ps | 28.3 ps | 17.8 ps | 28.3 ps | sign-off |
| decode cycles, 512-bit candidate | at most 2,400 | 2,008 | | 2,008 | | testbench `bench_decode_cycles` |
| cycles per candidate, sustained | at most 600 | | 447 | | 447 | testbench `bench_cycles_per_candidate` |
| mutants caught (all, control) | 26 of 30, 14 of 20 | 28, 18 | 27, 18 | 28, 18 | 27, 18 | sign-off `mutants` |
| DRC, LVS, routing | clean | clean | clean | clean | clean | sign-off |
| equivalence | proved | RTL and placed, routed | routed | round 1 to base | round 1 to base | sign-off `equiv`, `rtl`; `make equiv-place`, `make equiv-b` |

The mission figures of the requirements (about 112,000 cells and 44 SRAM macros) were
estimated at a list size of 8. The list size was set to 5 by the plan's rule, within the
accepted range of 4 to 8 and nearest 24,000 cells at the first synthesis (run record "List
size from the first synthesis"). The block as built has 8 + 4 x (5 + 1) = 32 macros,
113,677 cells after synthesis (4 x 24,268 + 16,635, sign-off `all_levels_cells`) and
141,581 placed and routed cells (4 x 27,817 + 30,313) in the clean run.

## Open items

- The routed utilization of both levels is above the specification's 52% (53.5% in the
  partition, 53.35% over the L): the outlines were sized at 52% from the first placement,
  frozen as die-area goals, and the clock trees and hold repair add the rest. Both stand in
  `signoff/pending`.
- Design review case 22: the three-bit slot indexes of the five-entry path arrays can read
  past the end in states that should be unreachable; no proof or assertion shows that yet.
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
