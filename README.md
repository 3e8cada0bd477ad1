# dlt: host-address unswizzle and data-layout transposer

`dlt` is the block of a DDR5 near-memory DIMM buffer that snoops the host's DFI
write traffic on both subchannels, learns the host's address and data map from
training writes, turns every write's DRAM coordinates back into a physical
address, and stages the line with its 64-bit words contiguous in 16 line banks
and 2 check banks (32 KB). A compute cluster on its own 800 MHz clock reads
lines back by physical address through two-clock FIFOs. It is implemented flat
in ASAP7 at 1.066 GHz with 23 SRAM macros.

![floorplan of the routed block of release 1.3, run R17: macros labelled, keep-out, regional gate sites and clock trunk](doc/layout.png)

The picture is drawn by `scripts/layout_picture.py` (`make picture`) from the
final DEF of run R17, with the standard-cell routing left out; the routed view
is in [runs/r16_layout_routed.png](runs/r16_layout_routed.png), since R17's
layout is R16's byte for byte.

The specification is in [doc/](doc/index.rst): [doc/specification.rst](doc/specification.rst)
(the design, floorplan, clocks, resets and budgets), [doc/interface.rst](doc/interface.rst)
(ports, registers, and the outcome wherever requests meet), [doc/design_review.rst](doc/design_review.rst)
and [doc/integration.rst](doc/integration.rst). Runs and their records are in [runs/](runs/README.rst).

## Status

Release 1.3 is the current release. It rebuilds the whole flow on the
frozen RTL (commit 3f175c3) to take back area and power, and applies the
LOST_LINE register (0x024) of release 1.2 to its own routed layout as the
ECO configuration `dlt-eco1`. Every figure below comes from run R17,
`make signoff RELEASE=1.3 SIGNOFF_FLAGS=--record` on a clean checkout of
commit 9a82023 ([record](runs/r17_release_1_3.rst)). Our own margins are
tighter than the specification's, and both are given.

| target | limit | `dlt` | `dlt-eco1` |
|---|---|---|---|
| setup, every mode and corner | 0.938 ns | met, worst +72.6 ps (func, SS) | met, worst +48.2 ps (func, SS) |
| hold, every mode and corner | 8 ps uncertainty, our +7.0 ps at FF | met, worst +9.4 / +9.1 ps (func / shift, FF) | met, worst +9.5 / +8.7 ps (func / shift, FF) |
| latest register core / cmp / cfg at SS | 350 / 350 / 420 ps, our 335 / 335 / 405 ps | 332.3 / 312.1 / 286.1 ps (means 313.5 / 308.9 / 279.6) | 332.9 / 313.4 / 286.1 ps (means 313.8 / 310.2 / 279.6) |
| register skew core / cfg / cmp | 80 ps | 60.2 / 13.9 / 14.2 ps | 60.3 / 13.9 / 14.2 ps |
| regional gates against plan | 25 ps, our 10 ps | 5.2 to 8.5 ps early | 5.2 to 8.4 ps early |
| port registers near their mean, SS / FF | 20 ps | dfi 8.0 / 6.6, cmp 11.2 / 6.7, axi 4.6 / 2.5 ps | as `dlt` |
| SRAM clocks ahead of their registers | 40 ps planned, 20 to 60 ps | banks 29.0 to 42.6, read 33.4 to 43.6, cmp 30.2 to 46.6 ps | banks 29.3 to 43.0 ps |
| flops behind a regional or local gate | at least 90% | 99.2% | 99.2% |
| SLVT share of cells | at most 32% | 1.0% | 1.4% |
| outline and utilization | near 1.3:1 at 52% | 1.300:1, 50.4% at the floorplan | as `dlt` (frozen) |
| static IR drop, VDD / VSS | 2% per rail, 1% design target | 0.91% / 0.86% | 0.92% / 0.86% |
| DRC, LVS, routing | no class beyond a stock block's | pass, 0 router violations | pass, 0 router violations |
| throughput, `cycles_per_line` | at most 2.0 | 2.00 | 2.00 |
| coverage, mutants caught | 90% of lines and branches, 85% / 70% | 98.7% / 98.7%, 28 of 30 / 19 of 20 | 99.0% / 98.8%, 28 of 30 / 19 of 20 |
| hold buffers, routed cells | at most 5,000 and 72,000 | 2,727 and 69,293 (58,026 synthesized) | 714 cells added (at most 6,800) |
| cell area, power on the workload at TT | at most 11,400 um2 and 166.0 mW | 11,143.8 um2, 165.16 mW | 11,221.6 um2, 165.07 mW |
| base cells moved and removed, nets rerouted | 0, at most 1,900 and 3,000 | | 0, 0 and 1,262 |

Closed: both configurations gave SIGNOFF PASS in R17 and in the release
runs on commit 94bf61b, and our own checks
passed on both layouts (clock report, floorplan and scan check, four-state
reset check, scan shift through all 16 chains, `scan_en` settling, and the
hand-off views with the delivered SDC's cross-check). Against release 1.1
the block has 2,727 hold buffers instead of 13,715 and 69,293 routed cells
instead of 80,554, and draws 165.16 mW instead of 167.5.

Open, with figures and causes in `signoff/pending`:

- On the placement at density 0.62, which we build only to check the clock
  margins, the latest core register comes at 353.0 ps, past the 326.9 ps
  that release 1.1's flow gave there, because the tree builder leads the
  ingress tree through long detours near its top. Two attempts, larger
  buffers at the top and cutting the detours, failed
  ([trials](runs/recovery_trials.rst)).
- On the placement at density 0.58 the latest cfg register comes 2.2 ps
  later than with release 1.1's flow.
- The ECO's scan links run up to 79.9 um, because each core chain takes
  its share of the 42 added flops.

Not run or estimated: DRC covers only sign-off's sample of the layout's
windows, and the flow's own `make lvs` fails as installed, so sign-off's
LVS stands for it. Three mutants survive, with their reasons in
[tb/README.rst](tb/README.rst). Every timing, power and IR figure that
involves the SRAM and register-file macros rests on their typical-only
models and is an estimate. Earlier status and tables are in
[runs/release_history.rst](runs/release_history.rst).

## Releases

Releases are commits of main. The tags `v1.0` and `v1.1` that earlier
records name were made in a working clone and are not in the repository, so
no release is tagged here.

| release | commit | run | what changed | tag |
|---|---|---|---|---|
| 1.0 | e22369b | R10 | first signed-off layout | none in the repository |
| 1.1 | b00e1f2 | R11 | clock tree script only: ingress and banks roots beside their gates, crossbar registers delayed toward the core mean ([record](runs/r11_closing.rst)) | none in the repository |
| 1.2 | dc73d22 | R13 | first ECO on 1.1's layout: the LOST_LINE register, patches in `eco/` ([record](runs/eco1_lost_line.rst), [closing](runs/r13_release_1_2.rst)) | none |
| 1.3 | 94bf61b | R17 | area and power recovery of the whole flow on the frozen RTL, with the same ECO on its own layout ([diagnosis](runs/recovery_diagnosis.rst), [trials](runs/recovery_trials.rst), [closing](runs/r17_release_1_3.rst)) | none |

Release 1.3 against release 1.1, both `dlt`:

| figure | target | 1.1 (R13) | 1.3 (R17) |
|---|---|---|---|
| hold buffers | at most 5,000 | 13,715 | 2,727 |
| routed standard cells | at most 72,000 | 80,554 | 69,293 |
| cell area | at most 11,400 um2 | 12,294.8 um2 | 11,143.8 um2 |
| power on the workload, TT | at most 166.0 mW | 167.5 mW | 165.16 mW |
| worst setup, SS | met | +95.7 ps | +72.6 ps |
| worst hold at FF, func / shift | our +7.0 ps | +11.1 / +11.1 ps | +9.4 / +9.1 ps |
| latest core / cmp / cfg register, SS | our 335 / 335 / 405 ps | 331.6 / 315.9 / 307.5 ps | 332.3 / 312.1 / 286.1 ps |
| on density 0.62, latest core / cmp / cfg | no worse than 1.1 | 326.9 / 315.6 / 283.9 ps | 353.0 / 327.0 / 312.1 ps, missed |
| on density 0.58, latest core / cmp / cfg | no worse than 1.1 | 340.7 / 314.1 / 296.8 ps | 335.9 / 311.4 / 299.0 ps, cfg missed |

Release 1.3 is declared on commit 94bf61b, which records R17's figures
in `runs/signoff.csv` and makes 1.3 the default build. On that commit,
with R17's build, `signoff run signoff/dlt.toml --release` gave SIGNOFF
PASS (29 passed, the record among them) and `signoff run
signoff/dlt-eco1.toml --release` gave SIGNOFF PASS (30 passed). Release 1.2 still builds
from main with `RELEASE=1.2`.

## Building and testing

The sign-off command `signoff` is a required tool: only its SIGNOFF PASS signs
the block off. The synthesis, layout, simulation and equivalence tools and
their versions are listed in [tools/README.rst](tools/README.rst), which also
says which tool runs each step.

| command | what it does |
|---|---|
| `bash .ci/run` | CI: installs what it uses and runs `make ci` |
| `make ci` | `signoff run signoff/dlt-eco1.toml --only lock,design,bench` on the patched copy with the patched model's tests, `signoff run signoff/dlt.toml --only lock,design,bench,mutants,coverage`, the model and script tests, and `make ci-flow` |
| `make ci-flow` | synthesis, floorplan, scan, placement at both corners, equivalence of the placed netlist, the floorplan check and the early sign-off run |
| `make model` | the Murphi models of the line-valid protocol and the bank queue (outside CI; needs rumur) |
| `make scan-sim`, `make xcheck` | scan shift through every chain; the four-state reset check |
| `make eco`, `make final` | hold ECO on the routed layout; fill, GDS and the final database |
| `make clock-report`, `make clock-trees` | the clock targets measured on the final layout, with the gate-arrival table; the trees level by level |
| `make scan-enable` | the settling of `scan_en` at SS from the pin to the latest clock gate and scan flop |
| `make picture` | the floorplan picture and the routed picture from the final DEF |
| `make views` | the hand-off set: LEF, Liberty per mode and corner, SPEF, netlist, GDS, final DEF, scan chain table, gate-arrival report and the delivered SDC per mode and corner, checked against sign-off's slacks |
| `make eco1` | the first ECO: patched copy (`eco1-src`), its synthesis (`eco1-synth`), the added logic (`eco1-delta`), the patch on the release's routed layout (`eco1-patch`), the repair sessions (`eco1-repair`), fill and GDS in `build/1.3/eco1` |
| `make eco1-views`, `make eco1-checks` | the ECO's hand-off set with the delivered SDC cross-check; its clock report, `scan_en` settling, floorplan check, reset check and scan shift |
| `make signoff` | rebuilds both layouts to GDS and runs the whole sign-off of `dlt` and `dlt-eco1`, the project's own checks on each, the views and the `scan_en` settling (outside CI); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |

Each release keeps its own flow settings and build folders, and `RELEASE`
names one: `make signoff` builds release 1.3, the default, from
`flow/release-1.3.mk` in `build/1.3/dlt` and `build/1.3/eco1`, and `make
signoff RELEASE=1.2` builds release 1.2 in `build/dlt` and `build/eco1`.
The sign-off configurations take the release and its folder from make
(`-D release=1.2 -D base=build`), and name release 1.3 by default.

Make `build/` a link to a folder outside the work tree before building; every
stage reruns when the content of its inputs changes.
