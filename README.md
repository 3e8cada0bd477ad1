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

Release 1.2 is the current release. Its configuration `dlt-eco1` adds the
LOST_LINE register (0x024) to release 1.1's routed layout as an engineering
change order. Every figure below comes from run R13, the whole sign-off of a
clean checkout of commit dc73d22, which reproduced run R12 exactly
([closing record](runs/r13_release_1_2.rst), [ECO record](runs/eco1_lost_line.rst)).
The ECO's own limits are the goals in `signoff/dlt-eco1.toml`, set at twice
the estimates of the specification (Engineering change orders, Estimate).
Every other limit is the one that release 1.1 met. The tables of earlier
releases and the status history are in
[runs/release_history.rst](runs/release_history.rst).

| target | limit | measured, `dlt-eco1` in R13 (dc73d22) |
|---|---|---|
| setup, every mode and corner | 0.938 ns | met in both modes, worst +52.0 ps (func, SS), on an added path from a drop record into `SLOT` |
| hold, every mode and corner | 8 ps uncertainty | met, worst +10.5 ps (func and shift, FF), on v1.1's path into a bank macro's address pin |
| insertion delay core / cmp / cfg, latest at SS | 350 / 350 / 420 ps | 332.0 / 315.9 / 308.4 ps (means 315.8 / 311.3 / 288.9 ps) |
| register skew core / cfg / cmp | 80 ps | 47.2 / 22.6 / 10.5 ps |
| regional gates against plan | within 25 ps | 7.0 to 8.9 ps early |
| port registers near their mean, SS / FF | 20 ps | dfi 3.5 / 3.7, cmp 5.6 / 4.7, axi 1.1 / 1.2 ps |
| flops behind a regional or local gate | at least 90% | 99.2% |
| v1.1 cells moved, frozen ports, pins, pin order, outline and placement | no change | 0 cells moved and 0 changes in each of the five (die 53,625.4 um2, as in 1.1) |
| cells added | at most 6,800 (estimate 3,400) | 756 (577 added logic, 159 placement repair, 20 hold cells) |
| cells removed, fillers only | at most 1,900 (estimate 950) | 0 (sign-off leaves fillers out of the comparison) |
| nets rerouted | at most 3,000 (estimate 1,500) | 1,644 |
| equivalence with the patched RTL | proved | 15,930 registers, 367 outputs and 2,198 macro inputs proved against the patched RTL's synthesis |
| scan shift through every chain, four-state reset check | pass | SCAN PASS with 16 chains of 545 to 1,026 flops (16,921 bits), XCHECK PASS |
| floorplan check, chains within one flop | pass | pass on the routed DEF (outline, utilization, pins, macros, 15 core chains of 1,025 to 1,026 flops), and keep-out and layers pass with the check of commit f355858, run by hand on R13's layout |
| static IR drop | 2% per rail | 1.12% VDD, 0.92% VSS |
| DRC, LVS, routing, antennas | as 1.1 | 0 markers outside the stock classes in sign-off's sample, LVS and routing pass with 0 router violations, and the kit has no antenna rules |
| throughput, `cycles_per_line` | at most 2.0 | 2.00 |
| mutants on the patched copy, coverage | 85% / 70%, 90% of lines and branches | 28 of 30 / 19 of 20, with 99.0% of lines and 98.8% of branches |
| power on the workload | | 167.4 mW at TT |
| placed cells | | 81,310 (80,554 of v1.1 and 756 added), 59,044 synthesized from the patched RTL |

Closed: in R13 both configurations, `dlt` (release 1.1) and `dlt-eco1`,
passed the whole sign-off with the lock compared, our own checks passed on
both layouts, and the release run of `dlt-eco1` passed. The RTL is frozen as
of commit 3f175c3, and release 1.2 changes it only through `eco/`.

Open or not run:

- Three mutants survive (26, 30 and 106 of v1.1, numbered 27, 31 and 106 in
  the patched copy), with their reasons in [tb/README.rst](tb/README.rst).
- v1.1's clock-gate clones put up to 50 pins on some `scan_en` nets after
  the tree, above the floorplan check's 32 for new nets. The ECO adds no pin
  to them.
- We hold the clock to margins tighter than the specification's and check
  them on other placements ([runs/clock_margins.rst](runs/clock_margins.rst)).
  On a third placement of v1.1 (density 0.58) the latest core register came
  at 340.7 ps, within the 350 ps target but past our 335 ps margin. None of
  these other placements has been signed off.
- 28 of the ECO's scan links run 46 to 104 um.
- DRC covers only sign-off's sample of 114 of the 567 windows. The flow's own
  `make lvs` was not run, because it fails as installed, and sign-off's LVS
  item stands for it.
- Every timing, power and IR figure that involves the SRAM and register-file
  macros rests on their typical-only models and is an estimate.
- The commits after dc73d22 change our floorplan check, the lost-line test
  and the interface specification, not release 1.2's layout. They have had
  a whole sign-off only in release 1.3's builds (run R15).

Release 1.3, an area and power recovery on the frozen RTL, is built with
`RELEASE=1.3` and not released. Its third whole run, R16 on a clean
checkout of commit 0fd5628 ([record](runs/r16_release_1_3.rst),
[picture](runs/r16_layout_routed.png), [trials](runs/recovery_trials.rst)),
took the block from release 1.1's 13,715 to 2,727 hold buffers, from 80,554
to 69,293 routed cells, from 12,294.8 to 11,143.8 um2 and from 167.5 to
165.16 mW, with setup +72.6 ps at SS, hold +9.1 ps at FF and the latest
core register at 332.3 ps. The power goal of 166.0 mW is met since the
clock gates take up to 16 register bits each. `dlt` gave SIGNOFF FAIL only
because `signoff/pending` still listed that goal as open; with the row
removed (commit 2c4d5fe) the goals check passed on R16's layout, in a run
of bench, size, power, placement, routing and goals alone. `dlt-eco1` gave
SIGNOFF PASS (29 passed, hold +9.0 ps at FF, 713 cells added, 1,258 nets
routed again). Our own checks and the hand-off views with the delivered
SDC's cross-check passed on both layouts. No whole run has taken 2c4d5fe
yet, so the release runs and the switch of the default wait for one.
After R16 the ECO was changed to hang its added flops only on `clk_banks`
leaves that arrive by 323 ps, which on R16's base brought them from 338.6
to at most 330.2 ps and the ECO layout's latest core register to 332.9 ps
(trial E1 in the [trials](runs/recovery_trials.rst)). Three items stay open
in `signoff/pending`:

- On the placement at density 0.62 the ingress tree's latest register comes
  at 353.0 ps against 326.9 with release 1.1's flow there (every mean
  insertion meets the specification). The tree builder spans the region
  there from buffers with 160 um nets near its top.
- On the placement at density 0.58 the latest cfg register is 2.2 ps later
  than release 1.1's there. Its other clock figures are better.
- The ECO's scan links run up to 79.9 um.

Release 1.2 stays the default build. It rebuilt to the same DEFs as R13
after the first recovery commits, and again, with the same synthesis
netlist, after the clock gate commits (aec702f and 0fd5628).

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

Each release keeps its own flow settings and build folders, and `RELEASE`
names one: `make signoff` builds release 1.2, the default, in `build/dlt`
and `build/eco1`, and `make signoff RELEASE=1.3` builds release 1.3 from
`flow/release-1.3.mk` in `build/1.3/`. The sign-off configurations take
the release and its folder from make (`-D release=1.3 -D base=build/1.3`).

Make `build/` a link to a folder outside the work tree before building; every
stage reruns when the content of its inputs changes.
