Clock margins on three layouts (runs R9, T12 to T20, R10, R11)
==============================================================

Run R8 met every clock target, but with little room, so we set ourselves
tighter margins than the specification's and held two layouts to them. Every
regional gate must route within 10 ps of its frozen plan at SS (the
specification allows 25 ps). The latest register of each domain must arrive
at least 15 ps under its insertion target, that is by 335 ps for core and
cmp and by 405 ps for cfg. Hold at FF must stay at or above R8's +7.0 ps in
both modes.

Layout A is the flow as committed. Layout B is the same commit built with
``make ... PLACE_DENSITY=0.62`` instead of the configured 0.60, which moves
nearly every standard cell while the floorplan, the macros, the pins and the
gate sites stay as frozen. Layout C, built the same way with 0.58, was
added late as a probe (T19, T20). These are trial builds only, kept out of
the committed settings.

Clock figures come from ``make clock-report``, our own measurement with
extracted parasitics at SS. The hold figures in the table are the hold
repair's own, after the ECO stage, at FF in func mode. Sign-off timed layout
A only, in runs R9, R10 and R11.

Starting point
--------------

Commit 9907108 was the result of earlier work-tree trials on layout A,
which the table below sums up with the latest core register at SS. C1 to C5
built the regional trees with a bisection script of our own instead of the
tree builder. Its leaves had to reach registers scattered across each region,
which left tails of 70 to 100 ps, and the attempt was dropped. C6 turned off
the builder's balancing across trees (``-no_tree_balance``), which brought
the crossbar gate 62 ps earlier and the free-running and cmp trees 24 ps
earlier. Other buffer lists, a BUFx24 trunk and larger regional gates (C7,
C8) gave no consistent gain. The settings of T4 to T6 were steps toward
9907108's trunk trims (the trunk's centre buffer feeding north, the gate
aims with a 9 ps allowance for the estimate, trunk buffers sized to the aim,
fine pads, late-leaf upsizing), and only their figures were kept.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Gates against plan (ps)
     - Latest core (ps)
   * - R8
     - as signed off
     - -16.0 to +4.1
     - 345.8
   * - T4
     - trunk trims, first setting
     - -13.2 to -7.6
     - 331.0
   * - T5
     - trunk trims, second setting
     - -13.8 to +9.0
     - 330.9
   * - T6
     - trunk trims, third setting
     - -9.6 to +21.2
     - 338.2
   * - T7
     - trunk trims as committed in 9907108
     - -8.3 to -5.3
     - 334.7
   * - T8
     - local gates ICGx3
     - 
     - 335.1
   * - T9, T10
     - a bias per gate
     - -14.3 to +8.2
     - 330.8
   * - T11
     - 9907108, the same layout as T7
     - -8.3 to -5.3
     - 334.7

Commit 9907108 (run R9) met the margins on layout A, but hold at FF came to
+6.3 ps in sign-off, 0.7 ps under R8. Layout B of the same commit (T12)
missed twice. The latest core register came at 339.9 ps. The read-side
macros came 16.4 ps before their registers' mean, outside the 20 to 60 ps
that we allow them (check ``macro_offset_read``).

The latest registers of T12 sat behind local clock gates whose leaf buffer
was 25 to 57 um away. The last two stages, leaf buffer to local gate and
local gate to register, took 40 to 55 ps, and the registers came 15 ps after
their tree's mean. The leaf nets were routed on M2 and M3, which have about
twice the resistance of M4 and M5. The read macros were late because their
branch had one buffer driving another, a level that the 130 um grouping adds
where all five FIFO macros lie within 130 um of each other. Their register
tree was then delayed in whole pads of one cell, which left the macros
anywhere up to 15 ps late of their aim.

The hold shortfall came from a difference between the two timers. The
repair stage reported 10.0 ps at FF on layout A, and sign-off timed the same
path, a bank queue register into ``u_bank_14.u_ram/wd_in[21]``, at 6.3 ps.

Fixes
-----

Each was justified by the figures above and then checked on both layouts.

- Clock nets are routed on M4 to M7. In T13 the latest ingress register on
  layout B came 7.5 ps earlier than in T12, and the latest banks register
  3.0 ps earlier.
- A macro branch whose macros lie within 130 um skips the redundant level.
  The register tree is trimmed to its macros with the fine pad cells, and
  only where the macros come within 25 ps of the registers. The
  register-file macros aim 5 ps further ahead, because the estimate placed
  them 9 to 12 ps early of their routed offset.
- The hold repair aims at 14 ps, which allows for the 3.7 ps between the two
  timers.
- The ingress and command gates aim 9 ps early, and the banks gate 8 ps.
  The leaf buffers whose registers come more than 3 ps after their tree's
  mean are upsized (6 ps before).

Trials that did not help: sink clusters of at most 40 um instead of 60 um
(T13, first attempt) gave the ingress tree one level more on layout A,
14 ps deeper by the estimate, and that run was stopped after the clock
tree. The banks gate aimed 6 ps early (T14) took the smaller north trunk
buffer and routed 4 ps later. The register-tree trim, with no condition and
a 45 ps aim for every branch, delayed the banks registers by 22 ps. T14's
latest core register came at 349.6 and 356.7 ps.

Results
-------

Gates are given as the routed arrival less the plan, over all six gates. The
read macro column gives the five FIFO write-clock pins against their
registers' mean.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit, layout
     - Gates against plan (ps)
     - Latest core (ps)
     - Latest cmp / cfg (ps)
     - Core skew (ps)
     - Read macros (ps)
     - Hold FF after ECO (ps)
   * - R8
     - 7a0711e, A
     - -16.0 to +4.1
     - 345.8
     - 339.8 / 331.7
     - 36.8
     - within 20 to 60
     - +7.0 (sign-off)
   * - R9
     - 9907108, A (clean checkout)
     - -8.3 to -5.3
     - 334.7 (ingress)
     - 316.4 / 306.3
     - 73.6
     - -38.6 to -27.0
     - 10.0 (+6.3 sign-off)
   * - T12
     - 9907108, B
     - -8.2 to -4.0
     - 339.9 (ingress), missed
     - 320.9 / 297.9
     - 53.7
     - -28.0 to -16.4, missed
     - 10.0
   * - T13
     - clock on M4 to M7, A
     - -8.6 to -6.3
     - 337.6 (read), missed
     - 316.3 / 307.0
     - 77.2
     - -37.2 to -25.8
     - 14.0
   * - T13
     - same, B
     - -10.1 to -8.0, missed
     - 335.0 (banks)
     - 320.1 / 297.1
     - 53.6
     - -29.4 to -17.7, missed
     - 14.1
   * - T14
     - branch level skipped, A
     - -7.0 to -2.6
     - 349.6 (banks), missed
     - 316.6 / 307.7
     - 87.3, missed
     - -38.6 to -28.1
     - 
   * - T14
     - same, B
     - -7.1 to -2.1
     - 356.7 (banks), missed
     - 321.0 / 299.0
     - 72.9
     - -35.7 to -25.8
     - 
   * - T15
     - conditional trim, banks aim 8 ps, A
     - -8.4 to -5.5
     - 335.3 (ingress), missed
     - 316.1 / 308.4
     - 71.6
     - -33.9 to -23.4
     - 14.0
   * - T15
     - same, B
     - -9.9 to -7.1
     - 337.0 (banks), missed
     - 321.5 / 298.2
     - 53.8
     - -36.4 to -26.1
     - 14.1
   * - T16
     - late leaves from 3 ps (e22369b), A
     - -9.0 to -7.1
     - 334.5 (ingress)
     - 316.3 / 306.1
     - 72.7
     - -33.8 to -23.3
     - 14.0
   * - T16
     - same, B
     - -9.6 to -7.2
     - 335.3 (banks), missed by 0.3
     - 319.4 / 298.4
     - 51.4
     - -37.0 to -26.8
     - 14.1
   * - R10
     - e22369b, A (clean checkout)
     - -9.0 to -7.1
     - 334.5 (ingress)
     - 316.3 / 306.1
     - 72.7
     - -33.8 to -23.3
     - 14.0 (+11.9 sign-off)
   * - T17
     - roots beside their gates (2b933ee), A
     - -8.8 to -6.1
     - 333.2 (ingress)
     - 316.5 / 307.1
     - 69.3
     - -33.2 to -23.5
     - 14.0
   * - T17
     - same, B
     - -8.5 to -5.5
     - 326.9 (banks)
     - 315.6 / 283.9
     - 42.9
     - -35.5 to -25.4
     - 14.0
   * - T19
     - same, C
     - -8.3 to -5.9
     - 337.4 (banks), missed; core skew missed
     - 313.9 / 293.6
     - 90.9, over the specification's 80
     - -48.5 to -38.0
     - 
   * - T20
     - crossbar delayed (b00e1f2), A
     - -9.3 to -7.3
     - 331.6 (ingress)
     - 315.9 / 307.5
     - 48.1
     - -33.6 to -22.8
     - 14.0
   * - T20
     - same, B
     - -8.5 to -5.5
     - 326.9 (banks)
     - 315.6 / 283.9
     - 42.9
     - -35.5 to -25.4
     - 14.0
   * - T20
     - same, C
     - -8.7 to -5.9
     - 340.7 (banks), missed
     - 314.1 / 296.8
     - 59.2
     - -48.9 to -38.5
     - 14.1
   * - R11
     - b00e1f2, A (clean checkout)
     - -9.3 to -7.3
     - 331.6 (ingress)
     - 315.9 / 307.5
     - 48.1
     - -33.6 to -22.8
     - 14.0 (+11.1 sign-off)

T16 is the work-tree build of e22369b. The commit only drops some unused
RVT candidates for the trunk buffers, which no run picked. R10, the clean
checkout of that commit on layout A, gave every clock figure of T16 on that
layout to the 0.1 ps, and sign-off timed hold at FF at +11.9 ps.

Roots beside their gates
------------------------

After R10 the one miss left was on layout B, where a banks queue register
came at 335.3 ps. Traced back with extracted parasitics, the whole banks
tree was 11 ps later on B than on A (mean 325.9 against 315.0 ps), and the
difference lay at the top of the tree. The tree builder had put the banks
root buffer 17 um from its gate on B and 4 um away on A. The gate, an
ICGx2, then took 34 ps to its output against 29 ps, and the root, driving
177 um of wire to five buffers, took 42 ps against 35 ps. The ingress root
stood 16 um from its gate on B and 4 um on A.

We tried two changes on T16's tree stage databases by the placement
estimate. A larger root (BUFx16f or BUFx24) in its place gave no gain, and
BUFx24 made the registers 2 ps later, because the gate then drives a larger
input. The root moved next to the gate brought the ingress and banks
registers 6 to 11 ps earlier on B and 1 to 2 ps on A. Taking out the
buffers that drive a single buffer a few um away, which give the ingress
tree on A its extra level, did not bring its latest register earlier, and
was dropped.

Commit 2b933ee moves the roots of the ingress and banks trees, which hold
the latest core registers on both layouts, next to their gate's output
(T17). The crossbar tree is left to the builder, because its registers are
the earliest of the domain and an earlier crossbar tree would widen the
core skew. So is the read tree, whose registers are trimmed to its macros.

T18 aimed the ingress and command gates at 11 ps early instead of 9, to use
the 3 ps by which they route late of their aim. It changed nothing. The
west trunk buffer stayed BUFx10, since the next larger cell lands further
from the aim, and the pads can only add delay. The aim went back to 9 ps,
and T18 is not in the table.

Crossbar tree toward the core mean
----------------------------------

A closing run of 2b933ee was started, and stopped during sign-off, when a
third layout (C, density 0.58, T19) failed the specification's own core
skew target at 90.9 ps. Its crossbar registers arrived at 246.5 to 256.7 ps
and its banks registers up to 337.4 ps. The crossbar tree holds 1,612
registers against 4,565 in the banks tree and 8,744 in the ingress tree, and
its gate has the same planned arrival as the ingress gate, so its registers
were always the earliest of the domain (262 to 275 ps on layout A in R10).
On C the crossbar gate took 30 ps to its root's input, against 40 ps on A,
where the builder had left the root 34 um from the gate.

The remedy keeps the gate at its plan and puts the delay behind it, as for
the command, cfg and cmp trees. Commit b00e1f2 pads the crossbar tree until
its registers come at least 30 ps short of the mean of the other core
registers by the estimate. Where the tree is already that late, as on B, no
pad goes in. The 30 ps leave the crossbar ahead of the banks that it feeds.
In T17 the setup slack from the crossbar into the banks was +140.6 ps on A
and +78.4 ps on C at SS, and the hold slack at FF from the ingress into the
crossbar was +32.4 and +30.1 ps, so a delay of 20 to 35 ps at SS costs
neither a miss.

In T20 the core skew came to 48.1 ps on A and 59.2 ps on C, and B was
unchanged. The worst setup slack of the hold repair's timer at SS on A went
from +104.2 to +87.9 ps.

R11, the clean checkout of b00e1f2 on layout A, gave every clock figure of
T20 on that layout to the 0.1 ps, and sign-off timed hold at FF at +11.1 ps
and setup at SS at +95.7 ps (``r11_closing.rst``).

Trees before and after
----------------------

``make clock-trees`` at SS with extracted parasitics, on layout B before
(T12) and after (T16 and T17), on layout A after (T16 and T17), and the
crossbar and banks trees on all three layouts in T20. Each level lists its
buffers and the earliest and latest arrival at their inputs, with the
registers that the level reaches. Only the last levels are shown.

.. code-block:: text

   Layout B, T12 (9907108)
   tree     level buffers                                       in_min  in_max registers reg_min reg_mean reg_max
   ingress      3 52 BUFx12f, 17 BUFx12, 7 BUFx16f               242.5   260.7         0       -       -       -
   ingress      4 16 BUFx12, 39 BUFx12f                          283.9   294.5      6665   313.8   323.8   339.9
   ingress      5 -                                                  -       -      2079   317.6   324.3   328.8
   banks        4 6 BUFx12, 38 BUFx12f                           255.0   298.4      2835   315.4   325.3   338.0
   banks        5 1 BUFx12                                       297.6   297.6      1728   317.2   324.5   331.3
   banks        6 -                                                  -       -         2   330.7   330.7   330.7

   Layout B, T16 (e22369b)
   ingress      3 42 BUFx12f, 16 BUFx12, 18 BUFx16f              236.4   255.0         0       -       -       -
   ingress      4 16 BUFx12, 39 BUFx12f                          278.2   287.9      6665   307.5   317.7   333.5
   ingress      5 -                                                  -       -      2079   310.6   317.6   323.9
   banks        4 8 BUFx12, 23 BUFx12f                           289.8   299.2      3644   314.6   325.7   335.3
   banks        5 -                                                  -       -       921   318.6   326.5   330.7

   Layout A, T16 (e22369b)
   ingress      4 4 BUFx16f, 73 BUFx12f, 2 BUFx12                248.6   258.5         0       -       -       -
   ingress      5 7 BUFx16f, 68 BUFx12f                          273.9   296.3      6481   315.6   322.5   333.4
   ingress      6 -                                                  -       -      2263   320.0   325.3   334.5
   banks        4 28 BUFx12f, 1 BUFx12                           278.6   289.7      3644   305.9   314.4   330.6
   banks        5 -                                                  -       -       921   310.2   317.2   322.3

   Layout B, T17 (2b933ee)
   ingress      3 40 BUFx12f, 22 BUFx16f, 14 BUFx12              230.3   248.3         0       -       -       -
   ingress      4 12 BUFx12, 39 BUFx12f, 4 BUFx16f               267.8   281.8      6665   296.4   310.0   326.4
   ingress      5 -                                                  -       -      2079   301.2   309.1   314.7
   banks        0 1 BUFx12f, 1 BUFx24                            143.6   143.8         0       -       -       -
   banks        4 8 BUFx12, 23 BUFx12f                           277.3   291.5      3644   301.6   314.3   326.9
   banks        5 -                                                  -       -       921   306.0   317.4   322.5

   Layout A, T17 (2b933ee)
   ingress      5 7 BUFx16f, 68 BUFx12f                          272.4   296.6      6481   315.6   322.4   332.8
   ingress      6 -                                                  -       -      2263   318.5   324.7   333.2
   banks        4 28 BUFx12f, 1 BUFx12                           278.2   289.3      3644   305.0   312.9   329.7
   banks        5 -                                                  -       -       921   308.5   316.1   321.1

   Layout A, T20 (b00e1f2), the crossbar tree with its pad at level 0
   xbar         0 1 BUFx4                                        130.4   130.4         0       -       -       -
   xbar         3 38 BUFx12                                      239.8   247.1         0       -       -       -
   xbar         4 -                                                  -       -      1612   283.6   289.8   297.0
   banks        4 28 BUFx12f, 1 BUFx12                           276.7   288.0      3644   304.0   312.3   327.6
   banks        5 -                                                  -       -       921   307.8   315.0   320.6

   Layout B, T20 (b00e1f2), no crossbar pad
   xbar         3 49 BUFx12                                      242.7   251.9         0       -       -       -
   xbar         4 -                                                  -       -      1612   284.0   292.0   295.7
   banks        4 8 BUFx12, 23 BUFx12f                           277.3   291.5      3644   301.6   314.3   326.9
   banks        5 -                                                  -       -       921   306.0   317.4   322.5

   Layout C, T20 (b00e1f2), two crossbar pads at levels 0 and 1
   xbar         0 1 BUFx4                                        123.8   123.8         0       -       -       -
   xbar         1 1 BUFx6f                                       151.1   151.1         0       -       -       -
   xbar         4 38 BUFx12f, 3 BUFx12, 2 BUFx16f                247.5   252.8         0       -       -       -
   xbar         5 -                                                  -       -      1612   281.4   287.2   289.9
   banks        2 6 BUFx12, 13 BUFx24                            203.1   245.9         0       -       -       -
   banks        3 48 BUFx12f, 3 BUFx16f                          250.9   259.4         0       -       -       -
   banks        4 27 BUFx12f                                     289.3   300.1      3644   315.6   326.5   340.7
   banks        5 -                                                  -       -       921   322.4   327.6   333.3

On layout B the ingress tree kept its levels, its leaf level starts 5.7 ps
earlier, and its registers end 6.4 ps earlier. The banks tree lost the lone
buffer that the tree builder had put at level 5. On layout A the ingress
tree has one level more than on layout B, and the crossbar tree one fewer
(three against four), from the same settings.

The tree builder still chooses the levels and the cluster buffers. Our
scripts set its cluster size (64 sinks), diameter (60 um), buffer list and
wire layer, and place the trunk, the macro branches and the local gate
copies themselves. The builder's options that should fix its level count
had no effect, so the structure is decided by settings and trims, not level
by level. The gate margins hold with either level count, because the trunk
trims each gate to its aim after the trees are built.

What is still missed or unchecked
---------------------------------

- On layout C the latest core register (a banks queue register) comes at
  340.7 ps in T20, 9.3 ps under the 350 ps target against our 15 ps. Its
  whole banks tree runs about 13 ps later than on A and B, from the second
  level down, where the builder put six BUFx12 (the weaker of its two
  buffers) against ten buffers on A. Upsizing the late buffers of every
  level, tried on T20's tree stage database by the estimate, gave no gain.
  The banks gate is already 8.7 ps early, so the trunk cannot take the
  rest. The specification's 350 ps holds on all three layouts.
- The banks gate routes 8.5 to 9.3 ps early of plan in T20, inside our
  10 ps, with 0.7 ps of room on A. Its two nearest trunk buffer sizes lie
  4 ps apart.
- Layouts B and C were not signed off. Their hold figures are the repair
  stage's, and the gap between the two timers (2.1 ps in R10) is assumed,
  not measured, there.
- The tree builder still picks the levels and buffers of each tree: the
  ingress tree has six levels on A and five on B, and the crossbar tree
  three, four and three levels below its pads on A, B and C. Our scripts fix
  the settings, the roots of two trees and the trims, not the levels.
- The hold repair adds 2,700 to 2,960 buffers on each layout.

Release 1.3 on layouts B and C
------------------------------

Release 1.3 keeps the clock tree script of release 1.1 and changes the
placement's repair, the scan order and the hold repair
(``recovery_trials.rst``). Layouts B and C were built from commit 7be28bc
with ``RELEASE=1.3`` and ``PLACE_DENSITY=0.62`` or ``0.58``, 3 and 4
threads, and ``make clock-report`` ran on each. Release 1.1's figures are
those of T20 (b00e1f2).

.. list-table::
   :header-rows: 1

   * - layout
     - gates against plan (ps)
     - latest core (ps)
     - latest cmp / cfg (ps)
     - core skew (ps)
   * - B, release 1.1 (T20)
     - -8.5 to -5.5
     - 326.9 (banks)
     - 315.6 / 283.9
     - 42.9
   * - B, release 1.3
     - -7.3 to -4.9
     - 338.1 (ingress), banks 336.5
     - 323.0 / 293.4
     - 47.3
   * - C, release 1.1 (T20)
     - -8.7 to -5.9
     - 340.7 (banks)
     - 314.1 / 296.8
     - 59.2
   * - C, release 1.3
     - -7.5 to -3.6
     - 334.8 (read)
     - 318.1 / 301.0
     - 45.6

The specification's 350, 420 and 25 ps hold on both layouts, and on C the
latest core register and the core skew are better than release 1.1's. On
B every register figure is later than release 1.1's, and the latest core
register misses our 335 ps by 3.1 ps. On C the latest cmp and cfg
registers come 4.0 and 4.2 ps later. The gates route 3 to 4 ps later
against their aims than with release 1.1's placements, and the ingress and
banks trees of B are about 7 ps deeper. Both stay open in
``signoff/pending``.
