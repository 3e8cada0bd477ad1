Third whole run of release 1.3 (R16)
====================================

Run R16 is the third whole sign-off of release 1.3. A clean clone of
commit 0fd5628, with an empty ``build/`` linked to a folder outside the
clone, ran ``make signoff RELEASE=1.3 SIGNOFF_FLAGS=--record THREADS=8``
from 04:30. Against R15 (634af09) it takes the clock gate sets of up to 16
register bits, ICGx4 for local gates of more than eight registers, and the
trim of the banks and read trees to 30 ps after their macros
(``recovery_trials.rst``, trials G16 to C5). Its final DEF equals that of
trial A2 and of trial A5, which was built with commit 4e3e4e8's settings,
byte for byte, so its layout is also that of every later commit up to the
one that carries this record.

The routed layout, drawn by ``scripts/layout_picture.py`` from R16's final
DEF, is ``r16_layout_routed.png``.

``dlt``
-------

.. code-block:: text

   PASS  electrical   13 of 13 items passed
           slew/func/SS: 0 pins over; worst hold13856/A 0.2755 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   FAIL  goals        4 of 5 items passed
           fail pending/power_mw: nothing fails under the pending row dlt:goals:power_mw: remove the row
   figures: ... synth_cells=58026 ... cell_area_um2=11144 wire_length_um=7.0715e+05 power_mw=165.16 period_ns=0.938 setup_slack_ns=0.072588 hold_slack_ns=0.009077 ...
   SIGNOFF FAIL dlt (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed, and the power goal is met at 165.16 mW against 166.0.
The goals check failed only because ``signoff/pending`` still held the
power row of R15, which said that the goal was open. Commit 2c4d5fe removes
it. On that commit, with R16's build as its base, ``signoff run
signoff/dlt.toml -D release=1.3 --only bench,size,power,placement,routing,goals``
passed every check that it ran:

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   figures: bench_cycles_per_line=2 synth_cells=58026 die_area_um2=53625 core_area_um2=51627 cell_area_um2=11144 wire_length_um=7.0715e+05 power_mw=165.16
   SIGNOFF PARTIAL dlt (not signed off): 6 passed; not run: ...

That is not a whole run, so no commit of release 1.3 has yet had SIGNOFF
PASS for ``dlt`` from one clean checkout.

By sign-off's instance table the standard cells draw 15.80 mW against
R15's 17.49: the clock trees and gates 4.92 against 6.10, the registers
5.97 against 6.43 and the hold cells 0.17 against 0.23, while the timing
repair buffers draw 2.34 against 2.10 (``scripts/power_groups.py``).

Our own checks on ``dlt`` all ran and passed: the clock report (27 items),
the ``scan_en`` settling (clock gates 1,125.7 ps, scan flops 1,171.3 ps at
SS), the floorplan check on the placed DEF and on the routed DEF (keep-out
and layers), the four-state reset check, scan shift through all 16 chains
(16,867 bits), and the hand-off views with the delivered SDC's cross-check,
every slack within 0.04 ps of sign-off's:

.. code-block:: text

   mode   corner  worst slack   delivered ps  sign-off ps  difference
   func   SS      setup               72.588       72.588      +0.000
   func   FF      hold                 9.388        9.388      +0.000
   shift  FF      hold                 9.077        9.077      +0.000
   shift  FF      output setup      6202.838     6202.800      +0.038
   (16 rows in all)

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - release 1.1 (R13)
     - release 1.3 (R15)
     - release 1.3 (R16)
   * - hold buffers (``scripts/cell_growth.py``)
     - at most 5,000
     - 13,715
     - 3,961
     - 2,727
   * - routed standard cells
     - at most 72,000
     - 80,554
     - 69,804
     - 69,293
   * - cell area
     - at most 11,400 um2
     - 12,294.8 um2
     - 11,376.3 um2
     - 11,143.8 um2
   * - power on the workload, TT
     - at most 166.0 mW
     - 167.5 mW
     - 166.83 mW, missed
     - 165.16 mW
   * - worst setup, SS
     - met
     - +95.7 ps
     - +74.4 ps
     - +72.6 ps
   * - worst hold, FF, func / shift
     - our +7.0 ps
     - +11.1 / +11.1 ps
     - +9.2 / +8.7 ps
     - +9.4 / +9.1 ps
   * - slews at SS
     - 320 ps
     - met
     - met, worst 241.1 ps
     - met, worst 275.5 ps
   * - latest core / cmp / cfg register, SS
     - our 335 / 335 / 405 ps
     - 331.6 / 315.9 / 307.5 ps
     - 325.6 / 305.6 / 286.7 ps
     - 332.3 / 312.1 / 286.1 ps
   * - regional gates against plan
     - our 10 ps
     - 7.3 to 9.3 ps early
     - 6.6 to 10.5 ps early, missed
     - 5.2 to 8.5 ps early
   * - core skew
     - 80 ps
     - 48.1 ps
     - 48.5 ps
     - 60.2 ps
   * - banks macros against their registers
     - 20 to 60 ps early
     - 
     - 22.4 to 37.7 ps
     - 29.0 to 42.6 ps
   * - static IR drop, VDD / VSS
     - 2%
     - 1.12% / 0.92%
     - 1.03% / 0.91%
     - 0.91% / 0.86%
   * - wire length
     -
     - 769,404 um
     - 724,823 um
     - 707,153 um

Cells by stage in R16, as ``scripts/cell_growth.py`` counts them:

.. code-block:: text

   stage        cells   added  removed  added by kind
   floorplan    58317
   place        65957    7881      241  timing repair buffer 5494, scan chain and scan_en buffer 1308, ...
   cts          69204    4699     1452  hold buffer 2664, timing repair buffer 1350, clock tree buffer 386, clock gate 242, ...
   grt          69254     156      106  timing repair buffer 117, hold buffer 25, load splitting buffer 14, ...
   final        69293      39        0  hold buffer 39

The core skew grew from 48.5 to 60.2 ps, inside the specification's 80 ps:
the banks tree, trimmed after its macros, holds the latest registers, and
the crossbar registers the earliest. The routed hold repair added only 39
cells, against R15's 409.

``dlt-eco1``
------------

The first ECO (LOST_LINE) on R16's routed ``dlt``, with the scripts of R15's
ECO. Its repair report:

.. code-block:: text

   cells added, 42 of them flops, 27 D inputs patched      577
   setup on the placement -547.8 ps, after repair 4.2 ps, 135 repair cells
   scan insertion, least cost matching: longest link 79.9 um, total 1924.0 um
   func/fast   worst hold -4.4 -> 10.7 ps, cells added 1
   shift/fast, func/slow, shift/slow, func/fast, shift/fast: nothing to repair

   PASS  frozen       5 of 5 items passed
   PASS  goals        6 of 6 items passed
           cells_moved 0 (at most 0), cells_added 713 (at most 6800),
           cells_removed 0 (at most 1900), nets_rerouted 1258 (at most 3000)
   figures: synth_cells=57704 placed_cells=70006 cell_area_um2=11221 power_mw=165.08 setup_slack_ns=0.043131 hold_slack_ns=0.008956 ...
   SIGNOFF PASS dlt-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Sign-off's worst setup is +43.1 ps at SS and its worst hold +9.0 ps at FF
in both modes (func +9.0, shift +9.0). Mutants caught 28 of 30 and 19 of
20, and coverage reached 99.0% of lines and 98.8% of branches. The frozen
table passed with no change in ports, pins, pin order, outline or
placement. The ECO's scan links run up to 79.9 um, against 116.4 um on
R15's base.

The clock report passed on the ECO layout (gates 5.2 to 8.4 ps early, core
skew 65.9 ps, banks macros 29.1 to 43.0 ps ahead of their registers), but
one of our own margins is missed there: the latest core register comes at
338.6 ps against our 335. The six latest registers are flops that the ECO
adds (``u_banks.u_tracker.u_lost_line.logged`` and ``entry_logged[11]`` to
``[15]``, 337.5 to 338.6 ps). The ECO hangs each added flop on the nearest
``clk_banks`` leaf that no local gate drives, and on this base those leaves
lie late in the banks tree, which now holds the block's latest registers.
The base registers on the same leaves came up to 6.4 ps later. The mean
core insertion (314.0 ps) is well inside the specification's 350 ps. It is
open in ``signoff/pending``.

Our own checks on the ECO layout all ran and passed: the clock report
(27 items, with the latest core register as above), the ``scan_en``
settling (clock gates 1,125.4 ps, scan flops 1,171.7 ps at SS), the
floorplan check on the routed DEF (15 core chains of 1,025 to
1,026 flops, no ``scan_en`` pin added to the nets of up to 46 pins that the
base drove so), the four-state reset check, scan shift through 16 chains
(16,921 bits), and the hand-off views with the delivered SDC's
cross-check (every slack within 1 ps of sign-off's).

``make signoff`` ended after 2 hours 42 minutes (162.5 minutes of wall
time, 8 threads) with exit 2, because sign-off's verdict on ``dlt`` was
FAIL. It ran every later step: the views and our own checks of ``dlt``,
the ECO's layout, its sign-off and its own checks.

Sign-off's ``--record`` wrote its figures of both configurations to
``runs/signoff.csv`` in the clone. That file on main stays release 1.2's,
the default release's record; R16's copy is ``r16_signoff.csv``, copied
unchanged from the clone.

What was not run or not checked
-------------------------------

- No whole run has taken commit 2c4d5fe, which removes the power row, so
  ``dlt`` of release 1.3 has no SIGNOFF PASS from one clean checkout yet.
  The release runs were not made.
- Power, IR drop and every path into the macros rest on their typical-only
  models.
- Layouts B and C were built only as trials (B5 and C5), and not signed off.
