# Hamble-PDCCH

Hamble-PDCCH is the NR PDCCH polar blind decoder of a DSS handset modem. It stores one
CORESET's soft bits from the PDCCH demapper, skips the LTE control region, extracts every
candidate of up to four search spaces (hashing, REG-bundle de-interleaving, descrambling,
de-rate-matching to a mother code of up to 512 bits), decodes each one with a
successive-cancellation list decoder of list size 5, and returns the DCIs whose CRC matches
one of the handset's RNTIs to the L1 control processor. It is built on ASAP7 in two levels:
the top `pdcch_blind_decoder` with eight 256x64 CORESET banks, and the hardened partition
`polar_list_decoder`, placed four times, each with six two-port register files.

![placed top level](runs/pictures/pdcch_blind_decoder_placed.png)

The design is **not signed off**. It has reached the trial netlist: both levels are placed
on their designed floorplans at the real clock. Clock tree, routing, GDS and the sign-off
run have not been done yet.

## Targets and results

Figures from the trial placement (run record "Trial placement of both levels") and the
list-size synthesis (run record "List size from the first synthesis"), at commit
`TRIAL_COMMIT`. Timing at placement uses ideal clocks and estimated wires; timing that
rests on the register files' and banks' typical-only views is an estimate.

| target | limit | partition | top | source |
|---|---|---|---|---|
| core period, base | 1.299 ns | placed WNS +144.0 ps (functional), +111.5 ps (flow) | placed WNS +129.7 ps (functional), -223.7 ps (flow, `scan_en` to the partitions) | trial placement |
| core period, B-stepping | 1.250 ns | not run | not run | |
| hold at FF | 8 ps uncertainty | -5.2 ps before the tree | -35.0 ps before the tree | trial placement |
| SLVT share | at most 35% (25% at base) | 5.1% | 1.3% | trial placement |
| utilization | 52% | 52.0% | 52.4% over the L | trial placement |
| cells after synthesis | 48,000 / 32,000 planned x 1.5 | 24,274 | 16,642 | list-size synthesis |
| decode cycles, 512-bit candidate | at most 2,400 | 2,008 (K = 164, RTL simulation) | | decoder RTL simulation |
| cycles per candidate, sustained | at most 600 | | not measured by the testbench yet | |
| static IR drop | 1.5% per level | not run | not run | |
| sign-off (`signoff run`) | SIGNOFF PASS | not run | not run | |

## Building and testing

The project needs OpenROAD-flow-scripts with the ASAP7 platform, the team's synthesis,
router, simulator and equivalence tools (versions and which tool runs each step are in
`tools/README.rst`), Verilator, Python 3 with numpy, and the machine's `signoff` command,
which is the project's sign-off: only its SIGNOFF PASS signs a level off.

    make ci              # the test command: model, documents, function checks, placement, equivalence, early checks
    make place           # partition through placement
    make top-place       # top through placement, with the partition's views
    make pictures        # small layout pictures for runs/

`.ci/run` installs the packages it needs and calls `make ci`. `build/` holds every built
file and is never committed.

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
