First whole run of release 1.3 (R14)
====================================

Run R14 is the first whole sign-off of release 1.3, the area and power
recovery on release 1.1's RTL. A clean clone of commit a8cd307, with an
empty ``build/`` linked to a folder outside the clone, ran ``make signoff
RELEASE=1.3 SIGNOFF_FLAGS=--record THREADS=8`` from 17:56. It built release
1.3 from synthesis to GDS in ``build/1.3/dlt``, signed it off, ran our own
checks on it, applied the first ECO to its routed database in
``build/1.3/eco1``, signed that off and ran our own checks on it.

The layout is the one of trial T35, to the cell: the flow gives the same
layout at 6 and 8 threads, and the settings added after T35 changed
nothing before the routed hold repair.

The routed layout, drawn by ``scripts/layout_picture.py`` from R14's final
DEF, is ``r14_layout_routed.png``.

``dlt``
-------

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 867 s
           fail slew/func/SS: 4 pins over; worst hold10997/Y 0.3729 ns (at most 0.32), hold10935/Y 0.3539 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 885 s
           fail power_mw: 166.83 (at most 166) [open: ...]
   figures: ... cell_area_um2=11379 wire_length_um=7.2712e+05 power_mw=166.83 period_ns=0.938 setup_slack_ns=0.079779 hold_slack_ns=0.007807 ...
   SIGNOFF FAIL dlt (not signed off): 26 passed; failed: electrical; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Two hold cells that the routed hold repair sized down to HB1xp67 at FF
drive slews of 373 and 354 ps at SS, over the 320 ps limit, in both modes.
The fast hold sessions held slews under 180 ps at FF, which was not tight
enough for these cells. Commit 188fb90 sets 140 ps. The routed hold repair
rerun at 140 ps on R14's routed layout (trial T39) left no pin over the
limit, and sign-off's ``electrical`` and ``slack`` checks passed there with
the same setup (+79.8 ps) and hold (+7.8 ps at FF). No whole run has taken
commit 188fb90 yet.

The power goal stays open in ``signoff/pending`` with its three attempts
(``recovery_trials.rst``).

Our own checks on ``dlt`` passed: the clock report, the ``scan_en``
settling (scan flops 1,271.6 ps, clock gates 1,271.1 ps at SS), the
floorplan check on the placed and the routed DEF, the four-state reset
check and scan shift through all 16 chains (16,867 bits). The hand-off
views failed in both configurations: ``scripts/delivered_sdc.py`` read the
sign-off configuration's include ``signoff/goals/dlt-$release.toml``
literally and stopped (``cannot read ... No such file or directory``), so
no delivered SDC and no cross-check with sign-off exist for R14. Commit
079f41a mends the script; its whole views step has not run on a release
1.3 layout in this record.

Release 1.1 against release 1.3
-------------------------------

Release 1.1's figures are those of run R13, which gave R11's.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - release 1.1 (R13)
     - release 1.3 (R14)
   * - hold buffers (``scripts/cell_growth.py``)
     - at most 5,000
     - 13,715
     - 3,929
   * - routed standard cells
     - at most 72,000
     - 80,554
     - 69,744
   * - cell area
     - at most 11,400 um2
     - 12,294.8 um2
     - 11,378.7 um2
   * - power on the workload, TT
     - at most 166.0 mW
     - 167.5 mW
     - 166.8 mW, missed
   * - worst setup, SS
     - met
     - +95.7 ps
     - +79.8 ps
   * - worst hold, FF, both modes
     - our +7.0 ps
     - +11.1 ps
     - +7.8 ps
   * - latest core / cmp / cfg register, SS
     - our 335 / 335 / 405 ps
     - 331.6 / 315.9 / 307.5 ps
     - 328.8 / 306.9 / 287.4 ps
   * - regional gates against plan
     - our 10 ps
     - 7.3 to 9.3 ps early
     - 4.6 to 7.7 ps early
   * - core skew
     - 80 ps
     - 48.1 ps
     - 48.1 ps
   * - static IR drop
     - 2%
     - 1.12%
     - 1.01%
   * - wire length
     -
     - 769,404 um
     - 727,118 um

Cells by stage in R14, as ``scripts/cell_growth.py`` counts them:

.. code-block:: text

   stage        cells   added  removed  added by kind
   floorplan    58350
   place        63963    5734      121  timing repair buffer 3057, scan chain and scan_en buffer 1284, load splitting buffer 542, ...
   cts          69327    6424     1060  hold buffer 3464, timing repair buffer 1958, clock tree buffer 391, ...
   grt          69321     229      235  logic rebuilt by timing repair 186, hold buffer 42, ...
   final        69744     423        0  hold buffer 423

Largest causes and what each fix took back
------------------------------------------

- Scan links between flops of different local clock gates: chains that take
  a gate's flops in a row cut the tree stage's hold cells from 5,117 to
  3,496 (T27 to T29).
- Hold repair aimed above what sign-off needs, on the global routes and after
  routing: hold repaired after routing only, at 11 ps, took the global-route
  stage's 1,340 and the routed stage's 99 to 290 cells (T29 to T30), against
  1,752 and 2,956 in release 1.1.
- Hold delay built from BUFx2 chains: the hold cells, freed for the hold
  repairs alone, with the aim of 4 ps before routing, took the tree stage
  from 8,190 to 4,952 cells and the hold area from 1,087 to 528 um2 (T27).
- The placement's design repair: keeping its second pass only took the
  routed cells from 71,045 to 69,704 and the area from 11,438.9 to
  11,375.3 um2 (T34, T35).

Release 1.2 after these commits
-------------------------------

Release 1.2 is still the default build. ``make final eco1`` on an export of
commit 7be28bc (3 threads, started 17:52), whose flow files equal those of
a8cd307, gave DEFs equal to R13's at every stage (floorplan, placement,
tree, global route, route, final), the same final netlist, and an ECO
final DEF equal to R13's. Only the DEF header lines were left out of the
comparison. The sign-off command did not run on that build.

CI
--

``make ci THREADS=3`` on a clean clone of a8cd307, with an empty home,
ended with exit 0 at 18:46 (lock, design, bench, mutants and coverage of
``dlt``, the ECO configuration's lock, design and bench, 156 script tests,
the flow to placement with equivalence, the floorplan check and the early
sign-off run).

ECO on the new base
-------------------

The first ECO (LOST_LINE) was applied to R14's routed ``dlt`` with the
repair limited to the cones that it adds or touches and each added flop
matched to the chain slot nearest it:

.. code-block:: text

   cells added (logic and flops)           577
   repair cells before routing             229
   setup after its repair (ps)            28.1
   nets routed again or new               1178
   func mode, fast corner: touched ends 8118, cells added 6, nets routed again 16;
     9 base ends under the margin left as they are
   scan insertion, least cost matching: longest link 116.8 um, total 2590.7 um

   figures: synth_cells=59044 ... cell_area_um2=11469 ... power_mw=166.76 period_ns=0.938 setup_slack_ns=0.052102 hold_slack_ns=0.004373 ...
   SIGNOFF PASS dlt-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its frozen table passed with no change in ports, pins, pin order, outline
or placement, and its goals with 0 cells moved, 824 added, 0 removed and
1,595 nets routed again (goals 0, 6,800, 1,900 and 3,000). Mutants caught
28 of 30 and 19 of 20, and coverage reached 99.0% of lines and 98.8% of
branches.

Sign-off's worst hold at FF is +4.4 ps, on the scan link from
``u_crossbar.lane[0][109]`` into the added flop
``u_lost_line.count[9]``, under our own floor of +7.0 ps. The flow's repair
read that end at +11.9 ps, so the gap between the two timers is 7.5 ps on
this link, twice what the aim allows. The ECO's links also run up to
116.8 um on this base (26 over 45 um): the matching keeps every core chain
within one flop of the others, and the chains far from the added logic
must take their share. Both stay open in ``signoff/pending``.

Our own checks on the ECO layout passed: the clock report (latest core
register 330.9 ps, gates 4.4 to 6.7 ps early), the ``scan_en`` settling
(1,274.7 ps at SS), the floorplan check on the routed DEF (chains of 1,025
to 1,026 flops), the four-state reset check and scan shift (16 chains,
16,921 bits). Its views failed as those of ``dlt`` did.

``make signoff`` ended at 20:49 with exit 2, after 2 hours 40 minutes.
