Second whole run of release 1.3 (R15)
=====================================

Run R15 is the second whole sign-off of release 1.3. A clean clone of
commit 634af09, with an empty ``build/`` linked to a folder outside the
clone, ran ``make signoff RELEASE=1.3 SIGNOFF_FLAGS=--record THREADS=8``
from 23:15. Against R14 (a8cd307) it takes 188fb90 (fast hold sessions keep
slews under 140 ps, at the tree stage too), 079f41a (the delivered SDC reads
the sign-off configuration's include paths with its variables) and 0cc021c
(the ECO's repair ends with its two fast sessions again). The placement is
R14's to the byte; the tree stage's hold repair differs from there on.

The routed layout, drawn by ``scripts/layout_picture.py`` from R15's final
DEF, is ``r15_layout_routed.png``.

``dlt``
-------

.. code-block:: text

   PASS  electrical   13 of 13 items passed
           slew/func/SS: 0 pins over; worst hold14013/Y 0.2411 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
   OPEN  goals        3 of 4 items passed
           fail power_mw: 166.83 (at most 166) [open: ...]
   figures: ... placed_cells=69804 cell_area_um2=11376 wire_length_um=7.2482e+05 power_mw=166.83 period_ns=0.938 setup_slack_ns=0.074387 hold_slack_ns=0.008669 ...
   SIGNOFF OPEN dlt (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed but the power goal, which is open in ``signoff/pending``
(166.83 mW against 166.0). The slews that failed R14 are gone: the worst at
SS is 241.1 ps against 320.

Our own checks on ``dlt`` all ran and passed: the clock report (27 items),
the ``scan_en`` settling (clock gates 1,240.1 ps, scan flops 1,231.0 ps at
SS), the floorplan check on the placed DEF and on the routed DEF (keep-out
and layers), the four-state reset check (XCHECK PASS), scan shift through
all 16 chains (16,867 bits), and the hand-off views (``views: pass``) with
the delivered SDC's cross-check against sign-off:

.. code-block:: text

   mode   corner  worst slack   delivered ps  sign-off ps  difference
   func   SS      setup               74.387       74.387      +0.000
   func   FF      hold                 9.244        9.245      -0.001
   shift  FF      hold                 8.669        8.669      +0.000
   shift  FF      output setup      6211.171     6211.200      -0.029
   (16 rows in all, every difference within 0.03 ps)

One of our own margins is missed, though the clock report passes it against
the specification's 25 ps: the banks gate routes 10.5 ps early of its plan
at SS, against our 10 ps. In R14 it was 7.0 ps early. Every gate comes 2 to
4 ps earlier than in R14 (cmd, ingress and xbar 6.6 to 6.7, read 9.1, cfg
8.1 ps early). The tree stage's database differs from R14's from its hold
repair on, where 188fb90's slew limit applies; where in the trunk the 2 to
4 ps come from was not traced. The banks gate had the least room before
(9.3 ps early in release 1.1). It is open in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - release 1.1 (R13)
     - release 1.3 (R14)
     - release 1.3 (R15)
   * - hold buffers (``scripts/cell_growth.py``)
     - at most 5,000
     - 13,715
     - 3,929
     - 3,961
   * - routed standard cells
     - at most 72,000
     - 80,554
     - 69,744
     - 69,804
   * - cell area
     - at most 11,400 um2
     - 12,294.8 um2
     - 11,378.7 um2
     - 11,376.3 um2
   * - power on the workload, TT
     - at most 166.0 mW
     - 167.5 mW
     - 166.8 mW, missed
     - 166.8 mW, missed
   * - worst setup, SS
     - met
     - +95.7 ps
     - +79.8 ps
     - +74.4 ps
   * - worst hold, FF, func / shift
     - our +7.0 ps
     - +11.1 / +11.1 ps
     - +7.8 ps
     - +9.2 / +8.7 ps
   * - slews at SS
     - 320 ps
     - met
     - 4 pins over
     - met, worst 241.1 ps
   * - latest core / cmp / cfg register, SS
     - our 335 / 335 / 405 ps
     - 331.6 / 315.9 / 307.5 ps
     - 328.8 / 306.9 / 287.4 ps
     - 325.6 / 305.6 / 286.7 ps
   * - regional gates against plan
     - our 10 ps
     - 7.3 to 9.3 ps early
     - 4.6 to 7.7 ps early
     - 6.6 to 10.5 ps early, missed
   * - core skew
     - 80 ps
     - 48.1 ps
     - 48.1 ps
     - 48.5 ps
   * - static IR drop, VDD / VSS
     - 2%
     - 1.12% / 0.92%
     - 1.01%
     - 1.03% / 0.91%
   * - wire length
     -
     - 769,404 um
     - 727,118 um
     - 724,823 um

Cells by stage in R15, as ``scripts/cell_growth.py`` counts them:

.. code-block:: text

   stage        cells   added  removed  added by kind
   floorplan    58350
   place        63963    5734      121  timing repair buffer 3057, scan chain and scan_en buffer 1284, ...
   cts          69348    6445     1060  hold buffer 3485, timing repair buffer 1958, clock tree buffer 391, ...
   grt          69395     839      792  timing repair buffer 614, logic rebuilt by timing repair 158, hold buffer 67, ...
   final        69804     409        0  hold buffer 409

``dlt-eco1``
------------

The first ECO (LOST_LINE) on R15's routed ``dlt``, with the repair limited
to the cones that it adds or touches, each added flop at its chain's
nearest slot, and the repair's two fast sessions run again after the slow
ones (0cc021c). Its layout is trial T40's to the figure.

.. code-block:: text

   cells added (logic and flops)           577
   repair cells before routing             157
   setup after its repair (ps)           -37.6
   nets routed again or new               1106
   scan insertion, least cost matching: longest link 116.4 um, total 2553.9 um
   func/fast   touched worst hold -18.2 -> 11.3 ps, cells added 6
   func/slow   touched worst setup -48.6 -> 30.9 ps
   func/fast, shift/fast again: nothing under the 11 ps aim, layout unchanged

   PASS  goals        6 of 6 items passed
           cells_moved 0 (at most 0), cells_added 740 (at most 6800),
           cells_removed 0 (at most 1900), nets_rerouted 1509 (at most 3000)
   figures: synth_cells=59044 ... cell_area_um2=11458 wire_length_um=7.4672e+05 power_mw=166.76 period_ns=0.938 setup_slack_ns=0.047363 hold_slack_ns=0.007134 ...
   SIGNOFF PASS dlt-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Sign-off's worst hold at FF is +7.1 ps in both modes; in shift mode it
lies on a base end (the scan input of ``u_queue.port_enable`` in queue
pair 2), which the flow's timer read at +7.5 ps and the ECO leaves as it
is. That meets our own floor of +7.0 ps, which R14's ECO missed
(+4.4 ps), so that item is closed. The closing fast sessions found nothing
to repair here, so this run does not show them mending a link like R14's;
R14's +4.4 ps link is not among sign-off's five worst paths on this base,
which differs from R14's from the tree stage on. The
frozen table passed with no change in ports, pins, pin order, outline or
placement. Mutants caught 28 of 30 and 19 of 20, and coverage reached
99.0% of lines and 98.8% of branches.

The ECO's scan links still run up to 116.4 um, which stays open in
``signoff/pending``.

Our own checks on the ECO layout all ran and passed: the clock report
(latest core / cmp / cfg register 329.4 / 305.9 / 288.5 ps, core skew
51.7 ps, gates 6.0 to 9.8 ps early of plan), the ``scan_en`` settling
(clock gates 1,245.1 ps, scan flops 1,236.0 ps at SS), the floorplan check
on the routed DEF (15 core chains of 1,025 to 1,026 flops), the four-state
reset check, scan shift through 16 chains (16,921 bits), and the hand-off
views with the delivered SDC's cross-check (every slack within 0.03 ps of
sign-off's; hold at FF 7.134 ps delivered and signed off in both modes).

``make signoff`` ended with exit 0 after 3 hours 27 minutes (206.5 minutes
of wall time, 8 threads), with the views and our own checks of both
configurations included.

Sign-off's ``--record`` wrote its figures of both configurations to
``runs/signoff.csv`` in the clone. That file on main stays release 1.2's,
the default release's record; R15's copy is ``r15_signoff.csv``, copied
unchanged from the clone.
