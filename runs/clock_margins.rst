Clock margins on two layouts (runs R9, T12 to T16, R10)
=======================================================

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
gate sites stay as frozen. It is a trial build only, kept out of the
committed settings.

Clock figures come from ``make clock-report``, our own measurement with
extracted parasitics at SS. The hold figures in the table are the hold
repair's own, after the ECO stage, at FF in func mode. Sign-off timed layout
A only, in runs R9 and R10.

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

T16 is the work-tree build of e22369b. The commit only drops some unused
RVT candidates for the trunk buffers, which no run picked. R10, the clean
checkout of that commit on layout A, gave every clock figure of T16 on that
layout to the 0.1 ps, and sign-off timed hold at FF at +11.9 ps.

Trees before and after
----------------------

``make clock-trees`` at SS with extracted parasitics, on layout B before
(T12) and after (T16), and on layout A after (T16). Each level lists its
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

- On layout B the latest core register (a banks queue register) comes at
  335.3 ps in T16, 14.7 ps under the 350 ps target against our 15 ps. Layout
  A comes at 334.5 ps. The specification's own target (350 ps) is met on
  both.
- The banks gate routes 9.0 and 9.6 ps early of plan, inside our 10 ps but
  with little room. Its two nearest trunk buffer sizes lie 4 ps apart.
- Layout B was not signed off. Its hold figure is the repair stage's, and
  the 3.7 ps gap between the timers seen on layout A is assumed, not
  measured, there.
- The core skew on layout A is 72 to 77 ps against the specification's
  80 ps. The early end is the crossbar tree, whose three levels on that
  layout bring its registers to 262 to 275 ps. No margin of ours covers
  skew.
- The level count still differs between layouts, as shown above. A third
  layout may land a tree one level deeper than either of these.
