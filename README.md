# dlt: host-address unswizzle and data-layout transposer

`dlt` is the block of a DDR5 near-memory DIMM buffer that snoops the host's DFI
write traffic on both subchannels, learns the host's address and data map from
training writes, turns every write's DRAM coordinates back into a physical
address, and stages the line with its 64-bit words contiguous in 16 line banks
and 2 check banks (32 KB). A compute cluster on its own 800 MHz clock reads
lines back by physical address through two-clock FIFOs. It is implemented flat
in ASAP7 at 1.066 GHz with 23 SRAM macros.

![floorplan of the routed block, run R11: macros labelled, keep-out, regional gate sites and clock trunk](doc/layout.png)

The picture is drawn by `scripts/layout_picture.py` (`make picture`) from the
final DEF of run R11, with the standard-cell routing left out; the routed view
is in [runs/layout_routed.png](runs/layout_routed.png).

The specification is in [doc/](doc/index.rst): [doc/specification.rst](doc/specification.rst)
(the design, floorplan, clocks, resets and budgets), [doc/interface.rst](doc/interface.rst)
(ports, registers, and the outcome wherever requests meet), [doc/design_review.rst](doc/design_review.rst)
and [doc/integration.rst](doc/integration.rst). Runs and their records are in [runs/](runs/README.rst).

## Status

Two configurations are signed off from one clean checkout: `dlt`, the block
of release 1.1, and `dlt-eco1`, release 1.2, which adds the LOST_LINE
register (0x024) to the same routed layout as an engineering change order.
`make signoff SIGNOFF_FLAGS=--record` on a clean checkout of commit
dc73d22 (run R13, which reproduced R12 exactly) rebuilt both, ran the sign-off command on each and ran
the project's own checks on both layouts: SIGNOFF PASS for `dlt` (28 passed, frozen, antenna, rebuilt, levels, faults and record not applicable) and SIGNOFF PASS for `dlt-eco1` (29 passed, the frozen check and the ECO's goals among them; antenna, rebuilt, levels, faults and record not applicable), with the lock compared for both. The project's own checks passed on both layouts in the same run: the clock report, the floorplan and scan check, the four-state reset check, scan shift through all 16 chains of each final netlist, the `scan_en` settling, and the hand-off views with the delivered SDC cross-check. `signoff run signoff/dlt-eco1.toml --release` on the same build gave SIGNOFF PASS (30 passed). `signoff/pending` is empty. Commits after dc73d22 change our own floorplan check, the ECO's bench patch and documents, not the layout.
Every figure in the first table comes from run R11 and is unchanged in R12
and R13 (`runs/signoff.csv`); the second table's come from run R12 and are
unchanged in R13
([record](runs/eco1_lost_line.rst)). The RTL of release 1.1 is frozen as of
commit 3f175c3; release 1.2 changes it only through `eco/`.

### Release 1.1, `dlt` (run R11)

| target (the specification's) | limit | measured |
|---|---|---|
| core clock, setup at SS/TT/FF with OCV | 0.938 ns | met in both modes, worst setup slack +95.7 ps (func, SS) |
| hold, every mode and corner | 8 ps uncertainty | met, worst +11.1 ps (func and shift, FF) |
| insertion delay core / cmp / cfg | 350 / 350 / 420 ps | 315.1 / 311.2 / 288.2 ps mean at SS; latest 331.6 / 315.9 / 307.5 ps |
| register skew per domain | 80 ps | core 48.1, cfg 22.3, cmp 10.5 ps |
| routed arrival at each regional gate | within 25 ps of plan | 7.3 to 9.3 ps early ([table](runs/r11_gate_arrivals.rst)) |
| port registers near their mean, SS / FF | 20 ps | dfi 3.5 / 3.7, cmp 5.6 / 4.7, axi 1.1 / 1.2 ps |
| regional gate enables, no exception | met at SS with OCV | worst slack +143.3 ps (read gate) ([paths](runs/r11_paths.rst)) |
| flops behind a regional or local gate | at least 90% | 99.2% |
| SLVT share of cells | at most 32% | 1.3% |
| outline | near 1.3:1 at 52% | 263.412 x 203.58 um die (53,625.4 um2, goal at most 53,626), core 259.092 x 199.26 um (1.300:1), 50.8% at the floorplan |
| keep-out 30 x 30 um, layers M1 to M7 | | clear of cells and wires, M1 to M7 only |
| static IR drop | 2% per rail (1% design target) | 1.12% VDD, 0.92% VSS |
| DRC | no class beyond a stock block's | 0 markers outside the stock classes, 114 of 567 windows |
| LVS, routing, antennas | clean | LVS and routing pass, 0 router violations; the kit has no antenna rules |
| throughput, `cycles_per_line` | at most 2.0 | 2.00 |
| coverage | 90% of lines and branches | 98.7% lines, 98.7% branches |
| mutants | 85% / 70% | 28 of 30 / 19 of 20; three survivors listed in [tb/README.rst](tb/README.rst) |
| power on the workload | | 167.5 mW at TT (149.4 mW in the macros) |
| placed cells | about 50,000 (estimate) | 80,554 placed and routed with the clock tree and hold buffers, 58,177 synthesized, `WQ_DEPTH` = 1 ([growth by stage](doc/specification.rst)) |

### Release 1.2, `dlt-eco1` (runs R12 and R13)

The ECO's own targets are goals in `signoff/dlt-eco1.toml`, at twice the
estimates that the specification derived before the first trial
(Engineering change orders, Estimate). Every other target is the one that
v1.1 met, with the same locked limits.

| target | limit | measured |
|---|---|---|
| v1.1 cells moved (`cells_moved`) | 0 | 0 |
| cells added (`cells_added`) | at most 6,800 (estimate 3,400) | 756: 577 added, 159 placement repair, 20 hold cells |
| cells removed (`cells_removed`, fillers only) | at most 1,900 (estimate 950) | 0 (sign-off leaves fillers out of the comparison) |
| nets rerouted (`nets_rerouted`) | at most 3,000 (estimate 1,500) | 1,644 |
| frozen ports, pins, pin order, outline, placement | no change | 0 changes in each of the five |
| setup, every mode and corner | 0.938 ns | met in both modes, worst +52.0 ps (func, SS; v1.1 +95.7), on an added path from a drop record into `SLOT` |
| hold, every mode and corner | 8 ps uncertainty | met, worst +10.5 ps (func and shift, FF; v1.1 +11.1), on v1.1's path into a bank macro's address pin |
| equivalence with the patched RTL | proved | 15,930 registers, 367 outputs and 2,198 macro inputs proved against the patched RTL's synthesis |
| insertion delay core / cmp / cfg, latest at SS | 350 / 350 / 420 ps | 332.0 / 315.9 / 308.4 ps (means 315.8 / 311.3 / 288.9 ps) |
| register skew core / cfg / cmp | 80 ps | 47.2 / 22.6 / 10.5 ps |
| regional gates against plan | within 25 ps | 7.0 to 8.9 ps early |
| port registers, gated share | 20 ps, at least 90% | dfi 3.5 / 3.7, cmp 5.6 / 4.7, axi 1.1 / 1.2 ps; 99.2% of flops gated |
| scan shift through every chain, four-state reset check | pass | SCAN PASS, 16 chains of 545 to 1,026 flops, 16,921 bits; XCHECK PASS |
| floorplan check (chains within one flop) | pass | pass: 15 core chains of 1,025 to 1,026 flops, outline, pins, macros; keep-out and layers on the routed DEF pass with the check of commit f355858 (run by hand on R13's layout) |
| static IR drop | 2% per rail | 1.12% VDD, 0.92% VSS |
| DRC, LVS, routing | as v1.1 | 0 markers outside the stock classes (sign-off's sample), LVS and routing pass |
| mutants on the patched copy | 85% / 70% | 28 of 30 / 19 of 20, the survivors v1.1's three; coverage 99.0% lines, 98.8% branches |
| power on the workload | | 167.4 mW at TT |
| placed cells | | 81,310 (80,554 of v1.1 and 756 added), 59,044 synthesized from the patched RTL |

Our own clock margins moved little: the latest core register moved from 331.6 to 332.0 ps (our margin 335), the core skew from 48.1 to 47.2 ps, and the banks gate from 9.3 to 8.9 ps early (our window 10 ps).

All timing, power and IR figures that involve the SRAM and register-file
macros rest on their typical-only models and are estimates.

Closed: the specification, the reference model and its model checks, the RTL
(frozen), the testbench with mutants and coverage, constraints for both
modes, synthesis, floorplan, power grid, scan chains, clock trees, routing,
the hold ECO, fill and GDS, the hand-off views (`make views`), the delivered
SDC files and their cross-check, the whole sign-off of release 1.1, and the
first ECO with its own configuration, views and checks.

Open: nothing in the sign-off. Three surviving mutants (26, 30 and 106 of
v1.1; 27, 31 and 106 in the patched copy's numbering) are listed with their
reasons in [tb/README.rst](tb/README.rst). v1.1's clock-gate clones put up to
50 pins on some `scan_en` nets after the tree, above the check's 32 for new
nets (the ECO adds no pin to them). We hold the clock to margins tighter than
the specification's and check them on other placements as well
([runs/clock_margins.rst](runs/clock_margins.rst)); on a third placement of
v1.1 (density 0.58) the latest core register came at 340.7 ps, 9.3 ps under
its 350 ps target instead of our 15 ps. 28 of the ECO's scan links run 46 to
104 um.

Since the release commit, the floorplan check also reads routed DEFs
(keep-out and layers pass on R13's v1.1 and ECO layouts, run by hand), the
lost-line test's clock-gate step drops at every seed, and the interface
specification says that `PROBE_STATUS.APPLYING` always reads 0
([record](runs/r13_release_1_2.rst)). These commits have not had a whole
sign-off.

## Releases

Releases are commits of main. The tags `v1.0` and `v1.1` that earlier
records name were made in a working clone and are not in the repository, so
no release is tagged here.

| release | commit | run | what changed | tag |
|---|---|---|---|---|
| 1.0 | e22369b | R10 | first signed-off layout | none in the repository |
| 1.1 | b00e1f2 | R11 | clock tree script only: ingress and banks roots beside their gates, crossbar registers delayed toward the core mean ([record](runs/r11_closing.rst)) | none in the repository |
| 1.2 | dc73d22 | R13 | first ECO on 1.1's layout: the LOST_LINE register, patches in `eco/` ([record](runs/eco1_lost_line.rst), [closing](runs/r13_release_1_2.rst)) | none |

Release 1.1's closing run also took `signoff run signoff/dlt.toml --release`
with SIGNOFF PASS (29 passed, the record among them). Release 1.2 (commit
dc73d22, run R13, the code of R12's 43664be) gave SIGNOFF PASS for both
configurations in the closing run, and `signoff run signoff/dlt-eco1.toml
--release` gave SIGNOFF PASS (30 passed, the record among them).

Against 1.0 only the clock tree script changed in 1.1; the core skew fell
from 72.7 to 48.1 ps and the worst setup slack rose from +64.1 to +95.7 ps.
Release 1.2 leaves everything that `make signoff` builds for 1.1 as it was:
the RTL, bench, constraints and flow scripts of 1.1 are not edited, and the
change is applied by make to a copy in `build/eco1/src`. The hand-off sets
are `build/dlt/views/` (1.1) and `build/eco1/views/` (1.2).

What was not run: the flow's own `make lvs` (it fails as installed, and
sign-off's LVS item stands for it), DRC outside sign-off's sample of 114 of
the 567 windows, and any sign-off of the other placements that the clock
margins were checked on.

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
| `make eco1` | the first ECO: patched copy (`eco1-src`), its synthesis (`eco1-synth`), the added logic (`eco1-delta`), the patch on the v1.1 layout (`eco1-patch`), the repair sessions (`eco1-repair`), fill and GDS in `build/eco1` |
| `make eco1-views`, `make eco1-checks` | the ECO's hand-off set with the delivered SDC cross-check; its clock report, `scan_en` settling, floorplan check, reset check and scan shift |
| `make signoff` | rebuilds both layouts to GDS and runs the whole sign-off of `dlt` and `dlt-eco1`, the project's own checks on each, the views and the `scan_en` settling (outside CI); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |

Make `build/` a link to a folder outside the work tree before building; every
stage reruns when the content of its inputs changes.
