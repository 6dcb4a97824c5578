# Hamble-PDCCH

Hamble-PDCCH is the NR PDCCH polar blind decoder of a DSS handset modem. It stores one
CORESET's soft bits from the PDCCH demapper, extracts every candidate of up to four search
spaces after the LTE control region, decodes each one with a successive-cancellation list
decoder, and returns the DCIs whose CRC matches one of the handset's RNTIs to the L1 control
processor. It is built on ASAP7 in two levels: the top `pdcch_blind_decoder` with eight
256x64 CORESET banks, and four copies of the hardened partition `polar_list_decoder` (list
size 5, six two-port register files each). The list-8 derivative (`pdcch_blind_decoder_l8`
with four `polar_list_decoder_l8`) is a second product with 44 macros. The reference manual
is in `doc/`; its chapter Releases and status holds the history in full.

![routed top level](runs/pictures/pdcch_blind_decoder_routed.png)

Every revision of both products is routed to GDS and gives SIGNOFF PASS, except the
derivative's B-stepping top, which **is not signed off** (see Open items). The released
block has three revisions: the base, the B-stepping and the C-stepping, which adds a search
number to every DCI and to `STATUS`.

## Targets and results

Two figures in a cell are the partition's and the top's, except in the period rows. The
released block's figures come from the clean runs of releases 1.2 and 1.3, and the
derivative's from that of release 2.1 (`runs/signoff.csv`). The C-stepping keeps the
B-stepping partition.

| released block | limit | base | B-stepping | C-stepping |
|---|---|---|---|---|
| `clk` / `axi_clk` period | base 1.299 / 2.598 ns, B and C 1.250 / 2.500 ns | 1.299 / 2.598 | 1.250 / 2.500 | 1.250 / 2.500 |
| setup at SS | slack >= 0 | +52.9 / +67.3 ps | +37.1 / +38.1 ps | +37.1 / +38.1 ps |
| hold at FF | slack >= 0 | +3.8 / +3.6 ps | +3.8 / +3.6 ps | +3.8 / +3.6 ps |
| flat timing, setup SS / hold FF | slack >= 0 | +43.7 / +3.6 ps | +32.2 / +3.6 ps | +32.2 / +3.6 ps |
| clock report, top registers | 30 ps | 26.7 ps | 26.7 ps | 26.7 ps |
| SLVT share | base 25%, B and C 35% | 0.4% / 0.9% | 0.6% / 0.9% | 0.6% / 0.9% |
| cells touched by the ECO | B 6% of the base, C 1% of the B top | | 0.74% / 0.01% | 0.12% of the B top |
| static IR drop | 1.5% per level | 1.02% / 1.17% | 1.05% / 1.21% | 1.05% / 1.21% |
| routed utilization | 52% within half a point | 51.63% / 51.88% | 51.63% / 51.88% | 51.63% / 51.88% |
| decode cycles / cycles per candidate | 2,400 / 600 | 2,008 / 447 | 2,008 / 447 | 2,008 / 447 |
| mutants caught, all and control | 26 of 30, 14 of 20 | 28, 18 / 27, 18 | 28, 18 / 27, 18 | 28, 18 / 27, 19 |
| DRC, LVS, equivalence | clean, proved | clean, proved | clean, proved | clean, proved |
| sign-off verdict | SIGNOFF PASS | PASS / PASS | PASS / PASS | PASS / PASS |

| list-8 derivative | limit | base | B-stepping |
|---|---|---|---|
| `clk` / `axi_clk` period | base 1.299 / 2.598 ns, B 1.250 / 2.500 ns | 1.299 / 2.598 | 1.250 / 2.500 |
| setup at SS | slack >= 0 | +53.3 / +86.9 ps | +35.8 / +57.4 ps |
| hold at FF | slack >= 0 | +0.9 / +3.8 ps | +1.0 / +3.8 ps |
| flat timing, setup SS / hold FF | slack >= 0 | +50.6 / +1.0 ps | +35.2 / +1.0 ps |
| SLVT share | 35% | 2.0% / 1.3% | 2.1% / 1.3% |
| cells touched by the ECO | 6% of the base | | 0.31% / 0 |
| static IR drop | 1.5% per level | 1.03% / 1.30% | 1.07% / 1.35% |
| routed utilization | 52% within half a point | 52.16% / 52.04% | 52.16% / 52.04% |
| cycles per candidate | 600 | 456 | 456 |
| sign-off verdict | SIGNOFF PASS | PASS / PASS | PASS / OPEN |

## Releases

- Release 1.0, the released block in both revisions, builds from commit `f67539d` (run record "Clean sign-off run of both revisions").
- Release 1.1, on outlines sized from the routed databases, builds from commit `b1cf746` (run record "Clean sign-off run of release 1.1").
- Release 1.2, with hold repaired once on the extracted routes, builds from commit `118455c` (run record "Clean sign-off run of release 1.2"), and the same layouts rebuild at `8fb43ee` (run record "Released block rebuilt at the current scripts").
- Release 2.0, the list-8 derivative at 1.299 ns, builds from commit `349a7c4` (run record "Clean sign-off run of the list-8 derivative").
- Release 2.1, the derivative's B-stepping, builds from commit `1e85d3d` (run record "Clean sign-off run of release 2.1"), with its top not signed off.
- Release 1.3, the C-stepping (the search number), builds from commit `4fd6019` (run record "Clean sign-off run of release 1.3"), with release 1.2's base and B-stepping layouts.

## Open items

- The derivative's B-stepping top is SIGNOFF OPEN on two `tool:` rows of `signoff/pending`, and its release bars, run to the end, fail on them (run record "Clean sign-off run of release 2.1", sections Verdicts and Release bars).
- `make signoff-l8` was not run after release 1.3's changes to shared files; the derivative's layout scripts are unchanged (run record "Clean sign-off run of release 1.3", section Derivative).
- The C-stepping's cases run inside six released runs; the seven-search rule is not checked (run record "Clean sign-off run of release 1.3", section Not checked).
- The derivative partition meets hold at FF by only +0.9 ps (Releases and status, section Hold margin of the derivative partition).
- No standing four-state or macro check runs on the B-stepping netlists and databases (Releases and status, section Checks of the B-stepping).
- The slot index checker cannot fire at list 8, and partition mutant 99 survives there (Releases and status, section Weaknesses at list 8).
- The derivative partition's drop is analysed with ideal M6 sources (Design review, case F7).
- The top's gate-level simulation failed after the repair at global routing on a fault of the simulator's model, and the top keeps that repair out (run record "Gate-level simulation of the top after the repair at global routing", section Action).
- The router's hold repair doubles its buffers with the fast corner alone, and sign-off reads less hold than the flow (run record "Clock and hold repair of release 1.2", sections Hold and Not checked).
- Slot indexes past the list size are shown unused by the testbenches, not proved (Design review, case 22).
- Nine surviving mutants rest on reading the RTL (run record "Mutant checks of both levels", section Second round).
- A list of 5 needs 0.15 to 0.25 dB more than a list of 8 (run record "Reference model studies at list size 5", section Error rate).
- The top testbench checks the decode-cycle maximum exactly only while the DCI output is always ready (run record "Mutant checks of both levels", section Second round).
- `duplicates` lists repeated lines that are left as they are (Releases and status, section Repeated lines).

## Building and testing

The project needs OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Python 3 with
numpy, the team's synthesis, router, simulator and equivalence checker (versions, and which
tool runs each step, are in `tools/README.rst`), and the machine's `signoff` command. That
command is the project's sign-off, and only its SIGNOFF PASS signs a level off.

    make ci              # the test command: model, documents, function checks, placement, equivalence, early checks
    make signoff         # the three revisions of the released block to GDS, sign-off, own checks and hand-off views
    make release         # the sign-off command's release bars on the five released configurations
    make signoff-l8      # the same for both revisions of the list-8 derivative
    make release-l8      # the release bars of the four derivative configurations
    make handoff         # GDS, LEF, Liberty, netlist, SPEF and SDC of each level and revision
    make own-check-faults # each own check on a damaged input, which must fail

The manual's chapter Releases and status lists the other targets and what each folder
holds. CI runs `.ci/run`, which installs the packages it needs and calls `make ci`. `build/`
holds every built file and is never committed.
