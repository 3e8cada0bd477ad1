# dlt: host-address unswizzle and data-layout transposer

`dlt` is the block of a DDR5 near-memory DIMM buffer that snoops the host's DFI
write traffic on both subchannels, learns the host's address and data map from
training writes, turns every write's DRAM coordinates back into a physical
address, and stages the line with its 64-bit words contiguous in 16 line banks
and 2 check banks (32 KB). A compute cluster on its own 800 MHz clock reads
lines back by physical address through two-clock FIFOs. It is implemented flat
in ASAP7 at 1.066 GHz with 23 SRAM macros.

![routed layout, run R4](doc/layout.png)

The specification is in [doc/](doc/index.rst): [doc/specification.rst](doc/specification.rst)
(the design, floorplan, clocks, resets and budgets), [doc/interface.rst](doc/interface.rst)
(ports, registers, and the outcome wherever requests meet), [doc/design_review.rst](doc/design_review.rst)
and [doc/integration.rst](doc/integration.rst). Runs and their records are in [runs/](runs/README.rst).

## Status

Not signed off. The block is routed at full size with no overflow and no
router violation, and the whole sign-off has run once (run R1); the misses that
remain are listed in `signoff/pending` with their figures. Figures below come
from run R2, the checks of the sign-off command that changed after R1 (layout
of commit 88086ac, constraints of c624413), and run R3, the project's clock
report on the layout rebuilt at c624413, and run R4, the timing, power and IR
checks on the layout with the denser M7 grid (layout scripts of 853bff4). Power on the
workload is 167.3 mW (R4).

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS/TT/FF with OCV | 0.938 ns | met in both modes, setup slack +72.6 ps | R4 |
| hold, every mode and corner | 8 ps uncertainty | func met; shift mode 8 ps short on the rst_core_n synchronizer, clk_cfg output hold 2 to 6 ps short (pending) | R4 |
| insertion delay core / cmp / cfg | 350 / 350 / 420 ps | 325.1 / 344.7 / 315.7 ps mean at SS (latest core register 347.9) | R3 |
| register skew per domain | 80 ps | core 45.1, cfg 17.3, cmp 7.0 ps | R3 |
| routed arrival at each regional gate | within 25 ps of plan | 3.8 to 17.8 ps early ([table](runs/r3_gate_arrivals.rst)) | R3 |
| port registers near their mean, SS / FF | 20 ps | dfi 6.3 / 3.4, cmp 3.5 / 2.7, axi 4.1 / 1.2 ps | R3 |
| flops behind a regional or local gate | at least 90% | 99.2% | R3 |
| SLVT share of cells | at most 32% | 0.9% | R3 |
| outline | near 1.3:1 at 52% | 263.4 x 203.6 um die, core 1.300:1, 50.8% at the floorplan | P3 |
| keep-out 30 x 30 um, layers M1 to M7 | | clear, M1 to M7 only | P3, R2 |
| static IR drop | 2% per rail (1% design target) | 3.51% VDD, 3.14% VSS at the FIFO row (pending) | R4 |
| DRC | no class beyond a stock block's | 116 V1.S.3 markers (pending) | R1 |
| throughput, `cycles_per_line` | at most 2.0 | 2.00 | bench, commit 6d579b0 |
| mutants | 85% / 70% | 28 of 30 / 17 of 20 | bench |
| placed cells | about 50,000 (estimate) | 74,631 routed, 66,711 placed, 58,686 synthesized, `WQ_DEPTH` = 1 | R3, P3 |

Closed: the specification, the reference model and its model checks, the RTL
of every unit, the testbench with mutants and 98% coverage, constraints for
both modes, synthesis, floorplan, power grid, scan chains, clock trees,
routing and GDS, equivalence, crossings, parasitics, power and the clock
targets. Open: the hold and IR misses, the DRC markers, gate-level simulation
of the final netlist, the recorded figures, the hand-off LEF, Liberty and SPEF
views, and RTL freeze, which is not declared.

## Building and testing

The sign-off command `signoff` is a required tool: only its SIGNOFF PASS signs
the block off. The synthesis, layout, simulation and equivalence tools and
their versions are listed in [tools/README.rst](tools/README.rst), which also
says which tool runs each step.

| command | what it does |
|---|---|
| `bash .ci/run` | CI: installs what it uses and runs `make ci` |
| `make ci` | `signoff run signoff/dlt.toml --only lock,design,bench`, the model and script tests, and `make ci-flow` |
| `make ci-flow` | synthesis, floorplan, scan, placement at both corners, equivalence of the placed netlist, the floorplan check and the early sign-off run |
| `make model` | the Murphi models of the line-valid protocol and the bank queue (outside CI; needs rumur) |
| `make scan-sim`, `make xcheck` | scan shift through every chain; the four-state reset check |
| `make signoff` | rebuilds to GDS and runs the whole sign-off and the project's own checks (outside CI) |

Make `build/` a link to a folder outside the work tree before building; every
stage reruns when the content of its inputs changes.
