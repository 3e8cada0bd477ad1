Closing run R17 and release 1.3
===============================

Run R17 is the closing run of release 1.3, the area and power recovery of
the whole flow on the frozen RTL. A clean clone of commit 9a82023, with an
empty ``build/`` linked to a folder outside the clone, ran ``make signoff
RELEASE=1.3 SIGNOFF_FLAGS=--record THREADS=8`` from 08:43. Against R16
(0fd5628) it changes only the ECO: the added flops take ``clk_banks``
leaves whose registers all arrive by 323 ps at SS on the base's clock
report, four to a leaf (trial E1 in ``recovery_trials.rst``). The
synthesis netlist and final DEF of ``dlt`` equal R16's byte for byte, so
the routed picture of R16 (``r16_layout_routed.png``) is also R17's.

``dlt``
-------

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
           drop/VDD 0.91171 % (at most 2), 6.38 mV at u_rsp_ram_4.u_ram (172.426, 171.36)
   PASS  mutants      2 of 2 items passed
   PASS  goals        4 of 4 items passed
   figures: bench_cycles_per_line=2 synth_cells=58026 die_area_um2=53625 core_area_um2=51627 cell_area_um2=11144 wire_length_um=7.0715e+05 power_mw=165.16 period_ns=0.938 setup_slack_ns=0.072588 hold_slack_ns=0.009077 ...
   SIGNOFF PASS dlt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Our own checks on ``dlt`` all ran and passed: the clock report (27 items,
latest core register 332.3 ps, core skew 60.2 ps, gates 5.2 to 8.5 ps
early), the ``scan_en`` settling (clock gates 1,125.7 ps, scan flops
1,171.3 ps at SS), the floorplan check on the placed DEF and on the routed
DEF (keep-out and layers), the four-state reset check, scan shift through
all 16 chains (16,867 bits), and the hand-off views with the delivered
SDC's cross-check, every slack within 0.04 ps of sign-off's:

.. code-block:: text

   mode   corner  worst slack   delivered ps  sign-off ps  difference
   func   SS      setup               72.588       72.588      +0.000
   func   FF      hold                 9.388        9.388      +0.000
   shift  FF      hold                 9.077        9.077      +0.000
   shift  FF      output setup      6202.838     6202.800      +0.038
   (16 rows in all)
   delivered SDC: pass, every slack within 1 ps of sign-off

``dlt-eco1``
------------

The first ECO (LOST_LINE) on R17's routed ``dlt``. Its final DEF equals
that of trial E1 byte for byte. From its patch and repair reports:

.. code-block:: text

   cells added (logic and flops)           577
   flops added                              42
   setup on the placement -549.3 ps, after its repair 4.2 ps, 134 repair cells
   scan insertion, least cost matching: longest link 79.9 um, total 1924.0 um
   func/fast   worst hold 1.6 -> 11.0 ps, cells added 3
   func/slow   worst setup 21.0 -> 34.3 ps, cells resized 1
   shift/fast, shift/slow, func/fast, shift/fast: nothing to repair, layout unchanged

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  goals        6 of 6 items passed
           cells_moved 0 (at most 0), cells_added 714 (at most 6800),
           cells_removed 0 (at most 1900), nets_rerouted 1262 (at most 3000)
   figures: bench_cycles_per_line=2 synth_cells=57704 ... cell_area_um2=11222 wire_length_um=7.2476e+05 power_mw=165.07 period_ns=0.938 setup_slack_ns=0.048161 hold_slack_ns=0.008726 ...
   SIGNOFF PASS dlt-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Sign-off's worst setup is +48.2 ps at SS, from a queue's drop tag into the
tracker's busy bits, and its worst hold +9.5 ps (func) and +8.7 ps (shift)
at FF, on a DFI input into its command register. Mutants caught 28 of 30
and 19 of 20, and coverage reached 99.0% of lines and 98.8% of branches.
The frozen table passed with no change in ports, pins, pin order, outline
or placement. The clock report passed on the ECO layout with the latest
core register at 332.9 ps, the added flops at 319.1 to 330.2 ps, so the
ECO now holds our 335 ps as well.

Our own checks on the ECO layout all ran and passed: the clock report
(27 items), the ``scan_en`` settling (clock gates 1,126.1 ps, scan flops
1,171.8 ps at SS), the floorplan check on the routed ECO DEF against the
base (15 core chains of 1,025 to 1,026 flops, keep-out clear of 1,676,939
wire and via shapes), the four-state reset check on the patched RTL, scan
shift through all 16 chains (16,921 bits), and the ECO's hand-off views
with the delivered SDC's cross-check, every slack within 0.03 ps of
sign-off's (func FF hold 9.508 ps, shift FF hold 8.726 ps in both). The
whole run took 197 minutes and exited 0.

Release runs
------------

A clean clone of commit 94bf61b, which records R17's figures in
``signoff.csv`` and makes release 1.3 the default, took R17's build folder
as its ``build/`` and ran the release runs one after the other, each with
its own ``--out``:

.. code-block:: text

   signoff run signoff/dlt.toml -D release=1.3 -D base=build/1.3 --release --out build/1.3/signoff/release-dlt -j 8
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dlt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/dlt-eco1.toml -D release=1.3 -D base=build/1.3 --release --out build/1.3/signoff/release-eco1 -j 14
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dlt-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

CI (``.ci/run`` with an empty ``HOME`` and 3 threads) passed on a clean
clone of 94bf61b in 32 minutes, with release 1.3 as the default.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - release 1.1 (R13)
     - release 1.3 (R17)
   * - hold buffers (``scripts/cell_growth.py``)
     - at most 5,000
     - 13,715
     - 2,727
   * - routed standard cells
     - at most 72,000
     - 80,554
     - 69,293
   * - cell area
     - at most 11,400 um2
     - 12,294.8 um2
     - 11,143.8 um2
   * - power on the workload, TT
     - at most 166.0 mW
     - 167.5 mW
     - 165.16 mW
   * - worst setup, SS
     - met
     - +95.7 ps
     - +72.6 ps
   * - worst hold, FF, func / shift
     - our +7.0 ps
     - +11.1 / +11.1 ps
     - +9.4 / +9.1 ps
   * - latest core / cmp / cfg register, SS
     - our 335 / 335 / 405 ps
     - 331.6 / 315.9 / 307.5 ps
     - 332.3 / 312.1 / 286.1 ps
   * - regional gates against plan
     - our 10 ps
     - 7.3 to 9.3 ps early
     - 5.2 to 8.5 ps early
   * - static IR drop, VDD / VSS
     - 2%
     - 1.12% / 0.92%
     - 0.91% / 0.86%

The three largest causes in the diagnosis (``recovery_diagnosis.rst``,
Largest causes) and what their fixes saved:

- Hold buffers that sign-off does not need, about 10,061 of 13,715 by the
  diagnosis's estimate. The hold repair could use only BUFx2 chains,
  because the dont-use list barred the hold cells, and it aimed at 10 ps
  before routing and 14 ps after. The hold cells freed for the hold steps,
  aims of 4 and 11 ps, scan chains that take a local gate's flops in a row,
  and hold repair on the routed layout only took the hold buffers to 3,961
  (R15) and, with the clock gate sets, to 2,727 (R16 and R17), 10,988
  fewer than release 1.1.
- Placement-stage design-repair buffers on paths that meet setup without
  them, 5,152 of 5,182. Keeping only the second of the timing-driven
  placement's repair passes left 5,494 at placement, against 6,020 with
  both (trial T32), but without either pass the latest core register came
  at 344.6 ps (trial T31). This cause was mostly not recovered: R17's
  routed block holds 5,675 timing repair buffers, against release 1.1's
  5,856. Placement adds 5,494 of them, the tree stage adds 1,350 and takes
  out 1,231, and global routing adds 117 and takes out 96
  (``scripts/cell_growth.py`` on R17's build).
- The clock trees and clock gates, 6.15 mW of the standard cells' power in
  release 1.1. Clock gate sets of up to 16 register bits left 1,115 local
  gates with their copies, against 2,088, and the trees and gates draw 4.92
  mW, against 6.10 in R15. The block's power fell from 166.83 (R15) to
  165.16 mW.

What was not run or stays open
------------------------------

- Layout B (density 0.62) stays past release 1.1's figures there after two
  attempts, and layout C (0.58) has its latest cfg register 2.2 ps later
  than 1.1's. Both were judged on trial builds of commit 4e3e4e8's
  settings, which R17's layout shares, and are open in ``signoff/pending``.
- The ECO's scan links run up to 79.9 um (open in ``signoff/pending``).
- DRC covers sign-off's sample of windows, and the flow's ``make lvs`` was
  not run, because it fails as installed.
