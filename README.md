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

Signed off: `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of commit
b00e1f2 (run R11) rebuilt the block to GDS, compared the lock, and ended with
SIGNOFF PASS (28 checks passed; frozen, antenna, rebuilt, levels, faults and
record not applicable). The project's own checks passed in the same run: the
clock report, the floorplan and scan check, the four-state reset check, scan
shift through all 16 chains of the final netlist (16,867 bits), and the
hand-off views with the delivered SDC cross-check. `signoff/pending` is empty
and `runs/signoff.csv` holds R11's figures. The RTL is frozen as of commit
3f175c3, and the outline, pins, gate sites and planned arrivals with it.
Every figure below comes from run R11 ([record](runs/r11_closing.rst)).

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
| placed cells | about 50,000 (estimate) | 80,554 placed and routed with the clock tree and hold buffers, 58,177 synthesized, `WQ_DEPTH` = 1 |

All timing, power and IR figures that involve the SRAM and register-file
macros rest on their typical-only models and are estimates.

Closed: the specification, the reference model and its model checks, the RTL
(frozen), the testbench with mutants and coverage, constraints for both
modes, synthesis, floorplan, power grid, scan chains, clock trees, routing,
the hold ECO, fill and GDS, the hand-off views (`make views`), the delivered
SDC files and their cross-check, and the whole sign-off.

Open: three surviving mutants (26, 30 and 106), listed with their reasons in
[tb/README.rst](tb/README.rst). We hold the clock to margins tighter than the
specification's and check them on other placements as well
([runs/clock_margins.rst](runs/clock_margins.rst)). They hold on the
signed-off layout and on a second placement (density 0.62). On a third
(density 0.58) the latest core register came at 340.7 ps, 9.3 ps under its
350 ps target instead of our 15 ps, and the banks gate routes 9.3 ps early on
the signed-off layout against the 10 ps that we allow ourselves.

## Release 1.1

Release 1.1 is commit b00e1f2, tagged `v1.1`. A clean checkout of it gave
SIGNOFF PASS in `make signoff SIGNOFF_FLAGS=--record` (run R11), with the
clock report, the floorplan and scan check, the four-state reset check, the
scan shift of the final netlist and `make views` (with the delivered SDC
cross-check) all passing in the same run. `signoff run signoff/dlt.toml
--release` on the same build gave SIGNOFF PASS (29 passed, the record among
them). The record is
[runs/r11_closing.rst](runs/r11_closing.rst).

Against release 1.0 (commit e22369b, tagged `v1.0`, run R10) only the clock
tree script changed: the root buffers of the ingress and banks trees stand
beside their gates, and delay behind the crossbar gate brings the crossbar
registers to at least 30 ps short of the other core registers' mean. The
RTL, the constraints, the floorplan and the pins are those of 1.0. The core
skew fell from 72.7 to 48.1 ps and the worst setup slack rose from +64.1 to
+95.7 ps. Hold at FF fell from +11.9 to +11.1 ps. The testbench also
carries the correction of its probe run made after 1.0, where it had
compared a status read while the last training sample was still being
reduced ([tb/README.rst](tb/README.rst)).

What was not run for the release: the flow's own `make lvs` (it fails as
installed, and sign-off's LVS item stands for it), DRC outside sign-off's
sample of 114 of the 567 windows, and any sign-off of the other placements
that the clock margins were checked on. `make scan-enable`, which came after
b00e1f2, was run on R11's build.

The hand-off set is `build/dlt/views/` after `make views`. A derivative or an
ECO must leave what `make signoff` builds at `v1.1` as it is, and comes as a
new release with its own sign-off configuration, as an ECO on the frozen
database.

## Building and testing

The sign-off command `signoff` is a required tool: only its SIGNOFF PASS signs
the block off. The synthesis, layout, simulation and equivalence tools and
their versions are listed in [tools/README.rst](tools/README.rst), which also
says which tool runs each step.

| command | what it does |
|---|---|
| `bash .ci/run` | CI: installs what it uses and runs `make ci` |
| `make ci` | `signoff run signoff/dlt.toml --only lock,design,bench,mutants,coverage`, the model and script tests, and `make ci-flow` |
| `make ci-flow` | synthesis, floorplan, scan, placement at both corners, equivalence of the placed netlist, the floorplan check and the early sign-off run |
| `make model` | the Murphi models of the line-valid protocol and the bank queue (outside CI; needs rumur) |
| `make scan-sim`, `make xcheck` | scan shift through every chain; the four-state reset check |
| `make eco`, `make final` | hold ECO on the routed layout; fill, GDS and the final database |
| `make clock-report`, `make clock-trees` | the clock targets measured on the final layout, with the gate-arrival table; the trees level by level |
| `make scan-enable` | the settling of `scan_en` at SS from the pin to the latest clock gate and scan flop |
| `make picture` | the floorplan picture and the routed picture from the final DEF |
| `make views` | the hand-off set: LEF, Liberty per mode and corner, SPEF, netlist, GDS, final DEF, scan chain table, gate-arrival report and the delivered SDC per mode and corner, checked against sign-off's slacks |
| `make signoff` | rebuilds to GDS and runs the whole sign-off, the project's own checks, the views and the `scan_en` settling (outside CI); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |

Make `build/` a link to a folder outside the work tree before building; every
stage reruns when the content of its inputs changes.
