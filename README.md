# dlt: host-address unswizzle and data-layout transposer

`dlt` is the block of a DDR5 near-memory DIMM buffer that snoops the host's DFI
write traffic on both subchannels, learns the host's address and data map from
training writes, turns every write's DRAM coordinates back into a physical
address, and stages the line with its 64-bit words contiguous in 16 line banks
and 2 check banks (32 KB). A compute cluster on its own 800 MHz clock reads
lines back by physical address through two-clock FIFOs. It is implemented flat
in ASAP7 at 1.066 GHz with 23 SRAM macros.

![routed layout, run R8](doc/layout.png)

The specification is in [doc/](doc/index.rst): [doc/specification.rst](doc/specification.rst)
(the design, floorplan, clocks, resets and budgets), [doc/interface.rst](doc/interface.rst)
(ports, registers, and the outcome wherever requests meet), [doc/design_review.rst](doc/design_review.rst)
and [doc/integration.rst](doc/integration.rst). Runs and their records are in [runs/](runs/README.rst).

## Status

Signed off: `make signoff SIGNOFF_FLAGS=--record` in the work tree at commit
7a0711e (run R8) rebuilt the block to GDS, compared the lock, and ended with
SIGNOFF PASS; the project's own checks passed with it (clock report,
floorplan and scan check, four-state reset check, scan shift through every
chain of the final netlist, hand-off views). `signoff/pending` is empty and
`runs/signoff.csv` holds R8's figures. A clean checkout of 25de6fb, before the
gate plan was refitted, had passed the same way (run R5). The RTL is frozen as
of commit 3f175c3, its last change, and the outline, pins, gate sites and
planned arrivals with it. Every figure below comes from run R8.

| target (the specification's) | limit | measured |
|---|---|---|
| core clock, setup at SS/TT/FF with OCV | 0.938 ns | met in both modes, worst setup slack +88.3 ps (func, SS) |
| hold, every mode and corner | 8 ps uncertainty | met, worst +7.0 ps (func and shift, FF) |
| insertion delay core / cmp / cfg | 350 / 350 / 420 ps | 322.7 / 335.5 / 313.2 ps mean at SS; latest 345.8 / 339.8 / 331.7 ps |
| register skew per domain | 80 ps | core 36.8, cfg 21.4, cmp 9.9 ps |
| routed arrival at each regional gate | within 25 ps of plan | 16.0 ps early to 4.1 ps late ([table](runs/r8_gate_arrivals.rst)) |
| port registers near their mean, SS / FF | 20 ps | dfi 8.2 / 3.2, cmp 5.4 / 4.6, axi 1.0 / 1.1 ps |
| flops behind a regional or local gate | at least 90% | 99.2% |
| SLVT share of cells | at most 32% | 1.9% |
| outline | near 1.3:1 at 52% | 263.412 x 203.58 um die, core 259.092 x 199.26 um (1.300:1), 50.8% at the floorplan |
| keep-out 30 x 30 um, layers M1 to M7 | | clear of cells and wires, M1 to M7 only |
| static IR drop | 2% per rail (1% design target) | 1.14% VDD, 0.92% VSS |
| DRC | no class beyond a stock block's | 0 markers outside the stock classes, 114 of 567 windows |
| LVS, routing, antennas | clean | LVS and routing pass, 0 router violations; the kit has no antenna rules |
| throughput, `cycles_per_line` | at most 2.0 | 2.00 |
| coverage | 90% of lines and branches | 98.7% lines, 98.7% branches |
| mutants | 85% / 70% | 28 of 30 / 18 of 20; four survivors listed in [tb/README.rst](tb/README.rst) |
| power on the workload | | 167.3 mW at TT (149.4 mW in the macros) |
| placed cells | about 50,000 (estimate) | 66,432 placed, 75,641 routed, 58,200 synthesized, `WQ_DEPTH` = 1 |

All timing, power and IR figures that involve the SRAM and register-file
macros rest on their typical-only models and are estimates.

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
