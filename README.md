# dlt: host-address unswizzle and data-layout transposer

`dlt` is the block of a DDR5 near-memory DIMM buffer that snoops the host's DFI
write traffic on both subchannels, learns the host's address and data map from
training writes, turns every write's DRAM coordinates back into a physical
address, and stages the line with its 64-bit words contiguous in 16 line banks
and 2 check banks (32 KB). A compute cluster on its own 800 MHz clock reads
lines back by physical address through two-clock FIFOs. It is implemented flat
in ASAP7 at 1.066 GHz with 23 SRAM macros.

![routed layout, run R5](doc/layout.png)

The specification is in [doc/](doc/index.rst): [doc/specification.rst](doc/specification.rst)
(the design, floorplan, clocks, resets and budgets), [doc/interface.rst](doc/interface.rst)
(ports, registers, and the outcome wherever requests meet), [doc/design_review.rst](doc/design_review.rst)
and [doc/integration.rst](doc/integration.rst). Runs and their records are in [runs/](runs/README.rst).

## Status

Signed off: `make signoff` on a clean checkout of commit 25de6fb (run R5)
rebuilt the block to GDS and ended with SIGNOFF PASS, and the project's own
checks passed with it (clock report, floorplan and scan check, four-state
reset check, scan shift through every chain of the final netlist, hand-off
views). That checkout had no lock folder beside it, so the lock was not
compared there; the same `make signoff` in the work tree at commit 1ae424f
(run R6, the same design files) compared it and the recorded figures too,
and ended with SIGNOFF PASS on identical figures. `signoff/pending` is
empty. The RTL is frozen as of commit 3f175c3, its last change, and the
outline, pins, gate sites and planned arrivals with it. Every figure below
comes from run R5 unless the run column says otherwise. Run R7 reran the
testbench checks (bench, coverage, mutants, gate simulation) with the tests
added for the surviving mutants, on R6's netlists.

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS/TT/FF with OCV | 0.938 ns | met in both modes, worst setup slack +65.3 ps (func, SS) | R5 |
| hold, every mode and corner | 8 ps uncertainty | met, worst +8.5 ps (func and shift, FF) | R5 |
| insertion delay core / cmp / cfg | 350 / 350 / 420 ps | 325.7 / 336.2 / 313.0 ps mean at SS; latest core register 359.2 ps (crossbar region) | R5 |
| register skew per domain | 80 ps | core 49.7, cfg 21.0, cmp 10.4 ps | R5 |
| routed arrival at each regional gate | within 25 ps of plan | 3.5 to 17.2 ps early ([table](runs/r5_gate_arrivals.rst)) | R5 |
| port registers near their mean, SS / FF | 20 ps | dfi 8.4 / 3.3, cmp 5.3 / 4.7, axi 1.1 / 1.2 ps | R5 |
| flops behind a regional or local gate | at least 90% | 99.2% | R5 |
| SLVT share of cells | at most 32% | 1.1% | R5 |
| outline | near 1.3:1 at 52% | 263.412 x 203.58 um die, core 259.092 x 199.26 um (1.300:1), 50.8% at the floorplan | R5 |
| keep-out 30 x 30 um, layers M1 to M7 | | clear of cells and wires, M1 to M7 only | R5 |
| static IR drop | 2% per rail (1% design target) | 1.15% VDD, 0.92% VSS | R5 |
| DRC | no class beyond a stock block's | 0 markers outside the stock classes, 114 of 567 windows | R5 |
| LVS, routing, antennas | clean | LVS and routing pass, 0 router violations; the kit has no antenna rules | R5 |
| throughput, `cycles_per_line` | at most 2.0 | 2.00 | R5 |
| coverage | 90% of lines and branches | 98.7% lines, 98.7% branches | R5 |
| mutants | 85% / 70% | 28 of 30 / 18 of 20; four survivors listed in [tb/README.rst](tb/README.rst) | R7 |
| power on the workload | | 167.2 mW at TT (149.4 mW in the macros) | R5 |
| placed cells | about 50,000 (estimate) | 66,432 placed, 75,587 routed, 58,200 synthesized, `WQ_DEPTH` = 1 | R5 |

All timing, power and IR figures that involve the SRAM and register-file
macros rest on their typical-only models and are estimates. The latest core
register lies 9 ps past the 350 ps insertion target, which the clock report
judges on the mean; the crossbar region's tree is the slowest.

Closed: the specification, the reference model and its model checks, the RTL
(frozen), the testbench with mutants and coverage, constraints for both
modes, synthesis, floorplan, power grid, scan chains, clock trees, routing,
the hold ECO, fill and GDS, the hand-off views (`make views`), and the whole
sign-off. Open: four surviving mutants (26, 30, 105 and 106), listed with
their reasons in [tb/README.rst](tb/README.rst) (run R7).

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
| `make views` | hand-off views: LEF, Liberty per mode and corner, SPEF, netlist, GDS and SDC |
| `make signoff` | rebuilds to GDS and runs the whole sign-off, the project's own checks and the views (outside CI); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |

Make `build/` a link to a folder outside the work tree before building; every
stage reruns when the content of its inputs changes.
