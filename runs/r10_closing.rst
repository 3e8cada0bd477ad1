Closing run R10 and release 1.0
===============================

Run R10 is the closing run of the block. A clean clone of commit e22369b,
with an empty ``build/`` linked to a folder outside the clone, ran
``make signoff SIGNOFF_FLAGS=--record``. That rebuilt every stage from
synthesis to GDS, ran the whole sign-off with the lock compared, and then
ran our own checks. It took 89 minutes on 8 threads. The same build then
took ``signoff run signoff/dlt.toml --release --out build/signoff/release``.

Commit e22369b changed only the clock and hold-repair scripts after run R9
(commit 9907108), for the reasons in ``clock_margins.rst``. The RTL, the
constraints and the floorplan are those of R9.

Report lines
------------

From sign-off, in the order it printed them:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 87 s
   PASS  size         2 of 2 items passed, 89 s
   PASS  structure    7 of 7 items passed, 110 s
   PASS  design       14 of 14 items passed, 121 s
   PASS  grid         7 of 7 items passed, 170 s
   PASS  crossings    7 of 7 items passed, 372 s
   PASS  coverage     3 of 3 items passed, 493 s
   PASS  bench        16 of 16 items passed, 680 s
   PASS  lvs          7 of 7 items passed, 703 s
   PASS  equiv        6 of 6 items passed, 758 s
   PASS  parasitics   3 of 3 items passed, 863 s
   PASS  electrical   13 of 13 items passed, 863 s
   PASS  slack        36 of 36 items passed, 868 s
   PASS  corners      11 of 11 items passed, 869 s
   PASS  macros       15 of 15 items passed, 966 s
   PASS  power        4 of 4 items passed, 1738 s
   PASS  rtl          6 of 6 items passed, 2195 s
   ...
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed, 3125 s
   PASS  mutants      2 of 2 items passed
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS dlt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

From our own checks in the same run:

.. code-block:: text

   PASS insertion_core         mean register arrival 314.6 ps at SS, latest 334.5 (target 350)
   PASS insertion_cfg          mean register arrival 287.6 ps at SS, latest 306.1 (target 420)
   PASS insertion_cmp          mean register arrival 311.7 ps at SS, latest 316.3 (target 350)
   PASS skew_core              72.7 ps among 15195 registers at SS (target 80)
   PASS macro_offset_read      5 pins -33.8 to -23.3 ps from the registers' mean at SS (target -40 +- 20)
   PASS gate_banks             planned 124 ps, routed 115.0 ps at SS (-9.0, target +-25)
   (clock report: 27 of 27 lines PASS)
   views: pass
   delivered SDC: pass, every slack within 1 ps of sign-off
   floorplan check passed
   XCHECK PASS: no control output unknown after reset
   SCAN PASS: 16 chains of 545 to 1023 flops, 16867 bits through scan_out

Before and after
----------------

Both runs are clean checkouts on the same placement (density 0.60). The
clock figures are from ``make clock-report`` at SS, the rest from sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - R9 (9907108)
     - R10 (e22369b)
   * - Worst setup slack, func SS (ps)
     - +78.7
     - +64.1
   * - Worst hold slack, FF, both modes (ps)
     - +6.3
     - +11.9
   * - Worst hold slack, SS (ps)
     - +24.1
     - +30.2
   * - Regional gates against plan (ps)
     - -8.3 to -5.3
     - -9.0 to -7.1
   * - Latest register core / cmp / cfg (ps)
     - 334.7 / 316.4 / 306.3
     - 334.5 / 316.3 / 306.1
   * - Core skew (ps)
     - 73.6
     - 72.7
   * - Read macros against their registers (ps)
     - -38.6 to -27.0
     - -33.8 to -23.3
   * - Worst regional enable slack at SS (ps)
     - +151.7 (banks)
     - +191.3 (crossbar)
   * - Power at TT (mW)
     - 167.5
     - 167.4
   * - Static IR drop VDD / VSS
     - 1.21% / not read
     - 1.13% / 0.92%
   * - Placed cells, cell area (um2)
     - 77,996, 12,116
     - 80,083, 12,253.1
   * - SLVT share
     - 1.3%
     - 0.9%
   * - Mutants caught, all / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20

Hold at FF rose 5.6 ps because the repair now aims at 14 ps. The repair
reported 14.0 ps and sign-off 11.9 ps, so the gap between the two timers
was 2.1 ps this time, against 3.7 ps in R9. The price is in cells. 2,856
ends lay under the new aim, against 66 under the old one in R9, and the
repair added 2,934 buffers (76 in R9). The placed count rose by 2,087.

Setup at SS fell 14.6 ps. The worst path is now a core path from the
unswizzle table (``u_unswizzle_table.sel[3][4]``) into the map control's
AXI address register (``u_map_control.axi_addr_q[6]``), launched 358.9 ps
and captured 296.8 ps after the edge, derated. R9's worst path lay inside
the ingress region. ``runs/r10_paths.rst`` has the worst path of each mode,
corner and path class.

Release run
-----------

``signoff run signoff/dlt.toml --release --out build/signoff/release -j 8``
ran on R10's build, in the same clone, and took 56 minutes. It ran every
check of the whole run again and compared ``runs/signoff.csv`` with what it
measured. Nothing was open.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3250 s
   PASS  mutants      2 of 2 items passed, 3361 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dlt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.0 is declared on e22369b. Its tag ``v1.0`` was made in a working
clone and is not in the repository. Nothing went into the pending list.

What failed or went unchecked
-----------------------------

- Nothing in the sign-off or in our own checks failed.
- Our latest-register margin of 15 ps was not met on the second layout
  (14.7 ps, ``clock_margins.rst``). That layout was not signed off.
- Three mutants survive (26, 30 and 106), as listed in ``tb/README.rst``.
- The bench of release 1.0 fails its probe run on three seeds that neither
  sign-off nor CI runs. The bench was wrong there, not the block, and was
  corrected after the release in commit b431080 (``tb/README.rst``).
- DRC ran on sign-off's sample of 114 of the 567 windows.
- Every figure that involves the SRAM and register-file macros rests on
  their typical-only models and is an estimate.
- ``make lvs`` of the flow was not run (it fails as installed); sign-off's
  own LVS item passed.
