Release 1.3 trials: hold and repair buffers cut at their cause (T25 to T38)
===========================================================================

Release 1.1 routes 80,554 standard cells, 13,715 of them hold buffers, for
58,177 after synthesis. The diagnosis (``recovery_diagnosis.rst``) found
most hold buffers on ends that met hold already: scan links between flops
of different local clock gates, SRAM data pins, DFI input registers, and the
routed repair's 14 ps aim. These trials took the fixes one run at a time,
each a full build to GDS of release 1.1's RTL with ``make final RELEASE=1.3``
in a folder of its own (``T25`` to ``T38``), from a copy of the work tree
at the time. Each was judged by its clock-tree stage and its final layout.

What each trial changed
-----------------------

T25 freed the hold cells HB1xp67 to HB4xp67 in the whole flow, on R13's
placement. The tree stage's hold repair fell from 8,190 to 4,973 cells. T26
then built its own placement with the same setting and stopped: the port
buffering took HB1xp67 as the buffer of ``scan_en``, and the scan script
refused it (FLW-0946). From T27 on, the hold cells are freed only inside the
hold repairs.

T27 added the lower hold aims on R13's placement: 4 ps over the constraints
before routing and 11 ps after. The global-route repair, still with the
bar on the hold cells, then added 1,733 BUFx2 cells, most of them on scan
links. T28 built without the design repair of timing-driven placement: 1,860
cells fewer, but setup at SS in the flow fell from 53.3 to 34.4 ps.

T29 ordered each chain by local clock gate. The tree stage's hold cells fell
from 5,117 to 3,496. In T30 the global routes got no repair at all, and the
routed repair needed 290 cells where T29's global-route repair had put 1,340
and its routed repair 99. Setup at SS fell to +15.9 ps in the flow, so T31
kept setup repair on the global routes and dropped only its hold repair
(``flow/grt_repair.tcl``). T31 met the counts and the area, but the clock
tree came later: the latest core register reached 344.6 ps, over our 335 ps
margin, on a placement without the design repair.

T32 put the placement's design repair back (3,882 hold cells, 11,468.5 um2,
latest core register 323.6 ps). T34 added power recovery on the global
routes down to 40 ps of setup slack, which saved 30 um2 and 0.1 mW, since
the leakage is nearly all in the macros. T35 keeps the placement's second
repair pass only (``GPL_KEEP_OVERFLOW = 0.2``), which brings the area under
the goal with the clock tree of T32. T36 tried ICGx1 as the local clock
gate: the latest core register came to 333.9 ps, 1.1 ps inside our margin,
and the hold cells rose from 3,889 to 4,293, for 166.91 mW against
T35's 166.82, so the local gates stay ICGx2.

Sign-off's ``slack`` check passed on T35 with +79.8 ps of setup and +7.8 ps
of hold at FF, but its ``electrical`` check failed on 42 pins over the
320 ps slew limit at SS, the worst 483.7 ps. Each was a slew-repair buffer
in front of an SRAM data pin that the routed hold repair, timing FF alone,
had sized down to HB1xp67: its slew met the limit at FF and missed it at SS.
T37 added design repair after the power recovery, which found nothing to
mend on the global routes. T38 holds slews in the fast hold sessions under
180 ps (``DLT_FAST_MAX_SLEW``), and no slew-repair buffer became a hold cell
there (3,929 hold cells, 69,744 cells, 11,378.7 um2). T38's settings are
those of release 1.3.

Figures
-------

Cells, hold cells and cell area are counted on the final DEF by the names
that ``scripts/cell_growth.py`` uses, taps, fillers and macros left out.
Setup is the flow's own at SS on the routed layout, after the hold repair.
Clock figures are ``make clock-report`` at SS. Power is sign-off's on the
workload (``signoff run ... --only power``).

.. list-table::
   :header-rows: 1

   * - run
     - hold cells (tree / global route / routed)
     - cells
     - area (um2)
     - flow setup SS (ps)
     - latest core (ps)
     - power (mW)
   * - R13 (release 1.1)
     - 9,007 / 1,752 / 2,956
     - 80,554
     - 12,294.8
     - +87.9
     - 331.6
     - 167.51
   * - T27
     - 5,117 / 1,733 / 451
     - 74,239
     - 11,741.8
     - +53.3
     -
     -
   * - T28
     - 5,197 / 1,757 / 454
     - 72,377
     - 11,620.8
     - +34.4
     -
     -
   * - T29
     - 3,496 / 1,340 / 99
     - 70,021
     - 11,494.9
     - +74.2
     -
     -
   * - T30
     - 3,496 / 0 / 290
     - 68,871
     - 11,381.3
     - +15.9
     -
     -
   * - T31
     - 3,496 / 53 / 266
     - 68,901
     - 11,398.6
     - +38.8
     - 344.6
     - 167.02
   * - T32
     - 3,487 / 58 / 337
     - 70,728
     - 11,468.5
     - +97.1
     - 323.6
     -
   * - T34
     - 3,487 / 65 / 343
     - 71,045
     - 11,438.9
     - +64.0
     -
     - 166.88
   * - T35
     - 3,464 / 42 / 383
     - 69,704
     - 11,375.3
     - +71.6
     - 328.8
     - 166.82
   * - T36
     - 3,754 / 55 / 484
     - 70,143
     - 11,378.2
     - +63.8
     - 333.9
     - 166.91
   * - T38
     - 3,464 / 42 / 423
     - 69,744
     - 11,378.7
     - +71.6
     -
     -

Sign-off's ``slack`` check passed on T30, T34 and T35 (36 of 36 items each).

Power
-----

The macros draw 149.35 mW of the 167.5, and their Liberty gives every one a
flat internal power on its clock, so only the standard cells' 18.15 mW can
move. Three different fixes each took a part: fewer hold cells (T31, 167.02
mW), power recovery on the global routes (T34, 166.88 mW), and fewer
placement repair buffers (T35, 166.82 mW). The hold cells now draw 0.2 mW
against 0.7, but the placement's repair buffers moved their load to
upsized drivers, and the clock tree (6.1 mW) and the registers (6.4 mW) are
untouched. The goal of 166.0 mW is 0.8 mW away.

After run R14: the ECO's last sessions and a what-if on threshold voltage
--------------------------------------------------------------------------

Trial T40 built ``make eco1 RELEASE=1.3`` from a clean clone of commit
0cc021c (the ECO's repair ends with its two fast sessions again, on top of
188fb90's 140 ps slew limit). The ECO's slow session mended 48.6 ps of
setup at SS, and the closing fast sessions found every touched end at or
over the 11 ps aim (+11.3 ps in the flow's timer), so they changed nothing.
Sign-off's ``slack`` check on the ECO layout (``signoff run
signoff/dlt-eco1.toml -D release=1.3 -D base=build/1.3 --only slack``)
passed with setup +47.4 ps and hold +7.1 ps at FF, in shift mode on a base
end (the scan input of ``u_queue.port_enable`` in queue pair 2); the
flow's timer read it at +7.5 ps, and the ECO leaves base ends as they are.
No path into the lost-line flops is among the five paths of sign-off's
hold report in shift mode at FF, so T40 does not show that the closing
sessions mend R14's +4.4 ps link into ``COUNT[9]``; they are there so that a slow session's buffer on a touched end is
timed at FF before the layout is filled.

Power what-if V1 read R14's signed-off layout (sign-off's database, TT
parasitics and activity of the workload) with
``scripts/vt_power_whatif.tcl`` and moved LVT cells to their RVT masters of
the same size, class by class, with the standard-cell power after each
class. Timing was not looked at.

.. list-table::
   :header-rows: 1

   * - cells moved to RVT (running total)
     - cells
     - standard cells (mW)
     - block (mW)
   * - none (R14)
     - 0
     - 17.489
     - 166.83
   * - flops
     - 15,885
     - 17.082
     - 166.42
   * - local clock gates
     - 2,094
     - 16.866
     - 166.21
   * - clock buffers
     - 449
     - 16.683
     - 166.02
   * - all other cells
     - 74,652
     - 16.663
     - 166.00

Even with every standard cell at RVT, which would slow the clock trees by
several ps a level and every register's clock-to-output, the block draws
166.00 mW, with no margin to the goal. Nearly all of the standard cells'
power is the registers' clock pins (6.4 mW), the trees above the local
gates (5.0 mW, 326 leaf buffers of BUFx12f and BUFx12 drawing 3.7 mW) and
the gates (1.1 mW), by sign-off's instance table of R14. A count from R14's
final DEF and TT parasitics, made by hand with no script kept, put the
clock nets' wire at 0.127 fF/um on the 62 root nets that carry the tree's
double-spacing rule and 0.134 fF/um on the others, so wider spacing does
not pay either. The goal needs fewer clocked pins or fewer, smaller leaf buffers,
that is a change to synthesis's clock gating or to the tree's leaf level;
neither was tried.

After run R15: clock gates of up to 16 register bits
---------------------------------------------------

Sign-off's instance table of R15 showed where the clock power goes. Every
local gate's clock pin takes 2.1 fF, about as much as four flops' clock
pins, and it switches on every edge whether the gate opens or not. Release
1.1's synthesis chose at most six register bits for each gate by its own
cost and drive, which gave 1,902 gates for 10,996 bits, and 2,088 local
gates and copies in R15. By the workload's activity 932 of them never
opened and 1,359 opened in fewer than one cycle in twenty. Only 148 drove
a single flop, and removing every gate that costs more than it saves would
give at most 0.22 mW by our estimate from the same tables
(``scripts/gate_activity.py`` on R15's netlist, activity and power). The 1,902 gates serve only 320 enables, so we let
synthesis put up to 16 bits behind one gate (883 gates) or 32 (524 gates).

Each trial is a full build with ``make final RELEASE=1.3`` of the work tree
in a folder of its own, 4 threads. G16 and G32 set the limit on the make
command line. G32 stopped in placement, where the port buffering had put a
CKINVDCx16 inverter on ``scan_en`` that the scan script refused
(FLW-0946), and was not pursued.

- G16 (16 bits, gates left at ICGx2). The tree stage read the ingress and
  banks registers 4 and 10 ps later than R15's. Its routed layout was lost
  when a later ``make clock-report`` in the folder, run without the limit,
  rebuilt it with release 1.3's settings of the time.
- G16S added ICGx4 for the 723 local gates of more than eight registers.
  ICGx4 has the clock pin of ICGx2 and at 16 registers is about 10 ps
  faster at SS by its Liberty. The banks registers then came within 25 ps of
  their macros, and the trim of their tree to 40 ps after the macros put the
  latest core register at 339.5 ps and the banks macros 44 to 58 ps ahead.
  Power on the workload fell from 166.83 to 165.17 mW.
- A2, B2 and C3 (commit 0fd5628's settings, on densities 0.60, 0.62 and
  0.58) trim the banks and read trees to 30 ps after their macros wherever
  they come within 30 ps. A2 is the release layout. C3 first ran as C2 with
  the trim only under 25 ps, and gave the same figures to the 0.1 ps.

.. list-table::
   :header-rows: 1

   * - run
     - gates, with copies
     - hold cells
     - cells
     - power (mW)
     - latest core / cmp / cfg (ps)
     - core skew (ps)
     - banks macros (ps)
   * - R15
     - 2,088
     - 3,961
     - 69,804
     - 166.83
     - 325.6 / 305.6 / 286.7
     - 48.5
     - -37.7 to -22.4
   * - G16S
     - 1,115
     - 2,301
     - 68,636
     - 165.17
     - 339.5 / 313.6 / 283.5
     - 68.5
     - -58.3 to -44.0
   * - A2
     - 1,115
     - 2,727
     - 69,293
     - 
     - 332.3 / 312.1 / 286.1
     - 60.2
     - -42.6 to -29.0
   * - B2 (0.62)
     - 1,124
     - 2,822
     - 68,965
     - 
     - 353.0 / 327.0 / 312.1
     - 56.3
     - -47.3 to -33.3
   * - C3 (0.58)
     - 1,105
     - 2,592
     - 69,496
     - 
     - 321.4 / 312.1 / 299.2
     - 44.5
     - -30.3 to -15.9, missed
   * - C5 (0.58)
     - 1,105
     - 2,236
     - 68,932
     - 
     - 335.9 / 311.4 / 299.0
     - 58.7
     - -52.8 to -38.5

In G16S the clock trees and gates drew 4.91 mW against 6.10, the registers
5.98 against 6.43 and the hold cells 0.16 against 0.23, while the timing
repair buffers drew 2.30 against 2.10 mW (``scripts/power_groups.py`` on
sign-off's instance tables). Sign-off's ``slack`` check passed on A2
(36 of 36) with setup +72.6 ps and hold +9.1 ps at FF, and ``make eco1`` on
A2 ran to its GDS.

On B2 every mean insertion holds the specification's targets (core 329.1
ps), but the ingress tree's latest register is at 353.0 ps. The tree builder
spanned the ingress region there from one buffer with a 169 um net and two
with 159 um nets near its top, where A2 has three and three of 73 and 77 um,
and each stage came 3 to 8 ps slower. Trial B4 let such buffers take BUFx24
where that brought the registers earlier, and none did, so the step was
dropped. On C3 the banks registers stayed 23.7 ps after their macros by the
estimate and were not trimmed, because the one pad that the trim may add
gives at least 18 ps, and its nearest choice was no pad. After routing the
gap was 22 ps and one bank macro came 15.9 ps before the registers' mean.
Trials A5 and C5 let that trim take the pad cell that lands nearest at or
over its aim. A5 gave A2's final DEF byte for byte, and on C5 the banks
registers came 13.4 ps later by the estimate and every clock figure passed.

Trial D12 built the default release 1.2 from the work tree of 0fd5628 with
``make final``. Its synthesis netlist and final DEF equal those of R13's
build byte for byte. The GDS files differ, and they were not compared
beyond that, so only the DEF stands for the layout.

After run R16: clock leaves of the ECO's added flops
----------------------------------------------------

In R16 the ECO's 42 added flops reached 337.5 to 338.6 ps at SS, past our
335 ps, though the base's latest register is at 332.3 ps. Each flop took
the nearest ``clk_banks`` leaf without a local gate, and the leaves nearest
the lost-line tracker's west end carry registers at 328 to 330 ps, the
latest of the banks tree. We read every such leaf of the base (34 of them)
against the base's clock report. An added flop arrived 6 to 11 ps after its
leaf's own latest register, the most on leaves 50 to 60 um away.

Trial E1 (the work tree of this record's commit) ran ``make eco1`` on A2,
the release layout, and took only leaves whose registers all arrive by
323 ps, with room for four added flops each. Twelve leaves beside the
tracker qualify, room for 48 flops. Release 1.2's ECO, rebuilt on R13's
base with the same scripts, gave R13's ECO DEF, netlist and chain table
byte for byte.

.. list-table::
   :header-rows: 1

   * - ECO on A2
     - added flops (ps)
     - latest core (ps)
     - leaf distance (um)
     - cells added
     - nets routed again
     - setup at SS (ps)
     - hold at FF, func / shift (ps)
   * - R16
     - 318.6 to 338.6
     - 338.6
     - 25.5 to 60.9
     - 713
     - 1,258
     - +43.1
     - +9.0 / +9.0
   * - E1
     - 319.1 to 330.2
     - 332.9
     - 14.5 to 44.6
     - 714
     - 1,262
     - +48.2
     - +9.5 / +8.7

Setup, hold, cells and nets are sign-off's ``slack`` and ``frozen`` checks,
which passed on E1 (36 of 36 and 5 of 5). Every item of our clock report on
the E1 layout passed. The latest core register of E1 is a base register of
``g_half[0].g_pair[1]``, 0.6 ps later than on the base. Its scan links are
as R16's (longest 79.9 um), since the flops did not move.

After run R16: the ingress tree's detours on layout B
----------------------------------------------------

On layout B (density 0.62) the tree builder leads the ingress tree from its
root beside the gate (104, 35) 65 um north to its first branch point
(79, 75), and from there back south-east to (126, 34), 129 um beyond the
direct way, and west to (34, 111). Every register of the region is a stage
and about 150 um of wire further from the gate than on A2, and the region's
mean came 21 ps later (338.0 against 317.3 ps), with its latest register at
353.0 ps. Trials A6 and B6 (from A2's and B5's placements) added a step
after the tree: where the way from a buffer through its child to a
grandchild that drives buffers ran more than 60 um beyond the direct one,
the grandchild was driven from that buffer. It moved 4 branch buffers on
A6 and 13 on B6, in every tree.

.. list-table::
   :header-rows: 1

   * - trial
     - latest core / cmp / cfg (ps)
     - ingress mean, min to max (ps)
     - core skew (ps)
     - clock report
   * - A2
     - 332.3 / 312.1 / 286.1
     - 317.3, 305.4 to 329.9
     - 60.2
     - pass
   * - A6
     - 337.4 / 298.4 / 307.6
     - 309.8, 277.1 to 325.2
     - 91.4
     - skew and DFI port spread (22.1 ps) fail
   * - B5
     - 353.0 / 327.0 / 312.1
     - 338.0, 326.6 to 353.0
     - 56.3
     - pass
   * - B6
     - 349.8 / 298.6 / 310.3
     - 300.2, 263.3 to 336.7
     - 86.5
     - skew and AXI port spread (25.7 ps) fail

The step brought B's ingress registers 38 ps earlier on average, but the
branches that it moved then ran 30 to 60 ps ahead of the rest, because the
detours that it cut were also what balanced each tree. The banks tree of
B6 reached 349.8 ps. The step was not kept, and layout B stays open after
two attempts (B4 and B6).

What went wrong or was not checked
----------------------------------

- Most trial folders were deleted before this record was written, after
  the disk filled up during a sign-off run and stopped every run then in
  progress. Their figures above were read before that.
- The clock report ran on T31, T32, T35 and T36 only, sign-off's ``slack``
  check on T30, T34 and T35 only, and its ``electrical`` check on T30 (pass)
  and T35 (fail) only.
- Earlier macro clocks did not become a trial. The bank macros already
  arrive later than their 40 ps aim, because their branch is slower than the
  padding can correct, so a larger aim changes nothing without a faster
  branch.
