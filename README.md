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

The base revision (770 MHz, 1.299 ns) is routed to GDS at both levels, and each level's
whole sign-off run gives **SIGNOFF PASS**, as do the project's own checks (flat timing
across the hierarchy, scan shift through every chain of the routed netlists, four-state
simulation after reset, clock report, SLVT share). The B-stepping revision (800 MHz by
timing ECO) has not been started, so the block as a whole is **not signed off**: it is
delivered in two revisions and only the first exists. RTL freeze is declared at commit
`0145e60` (see the specification). Figures that rest on the macros'
typical-only views (timing, power, IR drop) are estimates.

## Targets and results

Figures from the whole sign-off runs recorded in `runs/signoff.csv` and the run records
"Clock tree, routing and sign-off of the partition" and "Clock tree, routing and sign-off
of the top", with the flow at commit `1a6d1a9`. The top's layout was built from the RTL
at `0145e60`. The partition's layout was synthesized just before that commit, which only
rewrote how the partial sums are written, and the sign-off `rtl` check proves the routed
partition equal to the RTL at `0145e60`; `make signoff` rebuilds it from that RTL.

| target | limit | partition | top | run |
|---|---|---|---|---|
| setup at SS, base period 1.299 ns | slack >= 0 | +61.2 ps | +118.0 ps | sign-off |
| hold at SS and FF | slack >= 0 | +11.4 ps | +9.9 ps | sign-off |
| flat timing across the hierarchy | slack >= 0 | | setup +70.5 ps (SS), hold +10.0 ps (FF), both modes | `make flat-timing` |
| core period after ECO, 1.250 ns | slack >= 0 | not run | not run | |
| SLVT share | at most 35% (25% at base) | 2.9% | 4.4% | sign-off, `make vt-share` |
| utilization | 52% | 53.5% routed (52.0% placed) | 53.3% routed (52.4% placed) over the L | run records |
| static IR drop | 1.5% per level | 1.10% | 1.13% | sign-off |
| clock skew | | 17.8 ps | 29.1 ps | sign-off |
| decode cycles, 512-bit candidate | at most 2,400 | 2,008 | | testbench, `bench_decode_cycles` |
| cycles per candidate, sustained | at most 600 | | 447 | testbench, `bench_cycles_per_candidate` |
| mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | 27 of 30, 17 of 20 | sign-off |
| DRC, LVS, routing | clean | clean | clean | sign-off |
| cells after synthesis | 1.5 x 48,000 / 32,000 | 24,268 | 16,920 | sign-off `size` |

## Open items

- The equivalence checker ends without a decision on the placed partition at list size 5
  (it proved list size 4 in 13 s). It stays in CI as a listed miss (`tests/ci_misses.txt`);
  the sign-off command's `rtl` and `equiv` checks prove both routed levels equal to the RTL.
- The decode-cycle count in a result header depends on which list path matches, by up to
  `LIST_SIZE` - 1 cycles (design review case 21).
- The partitions' registers are clocked 38 to 43 ps after the top registers beside them at
  SS; nothing fails on it, and the partition clock pins should be tapped earlier.
- The reference model's LLR-width and false-alarm studies ran at a list of 8, not 5.
- The 800 MHz B-stepping ECO, its sign-off configuration and the second GDS set.

## Building and testing

The project needs OpenROAD-flow-scripts with the ASAP7 platform, the team's synthesis,
router, simulator and equivalence tools (versions, and which tool runs each step, are in
`tools/README.rst`), Verilator, Python 3 with numpy, and the machine's `signoff` command,
which is the project's sign-off: only its SIGNOFF PASS signs a level off.

    make ci              # the test command: model, documents, function checks, placement, equivalence, early checks
    make signoff         # both levels from a clean checkout to GDS, sign-off, and the project's own checks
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
| `flow/` | flow settings and the floorplan, pin, macro, grid and clock scripts of each level |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, decoding, model, integration notes and design review |
| `runs/` | the run table, run records and layout pictures |
