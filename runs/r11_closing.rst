Closing run R11 and release 1.1
===============================

Run R11 is the closing run of the block after the clock margin work of
trials T17 to T20. A clean clone of commit b00e1f2, with an empty ``build/``
linked to a folder outside the clone, ran ``make signoff
SIGNOFF_FLAGS=--record``. That rebuilt every stage from synthesis to GDS,
ran the whole sign-off with the lock compared, and then ran our own checks.
It took 92 minutes on 8 threads. The same build then took ``signoff run
signoff/dlt.toml --release --out build/signoff/release``.

Commit b00e1f2 changed only the clock tree script after release 1.0
(commit e22369b, run R10), for the reasons in ``clock_margins.rst``. The
ingress and banks tree roots stand beside their gates, and delay behind the
crossbar gate brings the crossbar registers to at least 30 ps short of the
mean of the other core registers. The RTL, the constraints, the floorplan
and the pins are those of R10. An earlier closing run, of commit 2b933ee
with the roots moved but no crossbar delay, was stopped during sign-off
when trial T19 failed the core skew target on a third placement.

Report lines
------------

From sign-off, in the order it printed them:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 73 s
   PASS  size         2 of 2 items passed, 76 s
   PASS  structure    7 of 7 items passed, 92 s
   PASS  design       14 of 14 items passed, 114 s
   PASS  grid         7 of 7 items passed, 147 s
   PASS  crossings    7 of 7 items passed, 288 s
   PASS  equiv        6 of 6 items passed, 321 s
   PASS  lvs          7 of 7 items passed, 620 s
   ...
   PASS  slack        36 of 36 items passed, 1532 s
   PASS  ir           2 of 2 items passed, 1770 s
   PASS  gatesim      24 of 24 items passed, 2444 s
   PASS  drc          3 of 3 items passed, 3082 s
   PASS  mutants      2 of 2 items passed, 3212 s
   PASS  clocks       16 of 16 items passed, 3769 s
   PASS  sdc          21 of 21 items passed, 3771 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dlt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

From our own checks in the same run:

.. code-block:: text

   PASS insertion_core         mean register arrival 315.1 ps at SS, latest 331.6 (target 350)
   PASS insertion_cfg          mean register arrival 288.2 ps at SS, latest 307.5 (target 420)
   PASS insertion_cmp          mean register arrival 311.2 ps at SS, latest 315.9 (target 350)
   PASS skew_core              48.1 ps among 15195 registers at SS (target 80)
   PASS macro_offset_read      5 pins -33.6 to -22.8 ps from the registers' mean at SS (target -40 +- 20)
   PASS gate_banks             planned 124 ps, routed 114.7 ps at SS (-9.3, target +-25)
   (clock report: 27 of 27 lines PASS)
   views: pass
   delivered SDC: pass, every slack within 1 ps of sign-off
   floorplan check passed
   XCHECK PASS: no control output unknown after reset
   SCAN PASS: 16 chains of 545 to 1023 flops, 16867 bits through scan_out

``make scan-enable`` came after b00e1f2 and was run on R11's build:

.. code-block:: text

   clock_gates    2112 pins, latest  1347.2 ps at clockgate$_1208
   scan_flops    15885 pins, latest  1402.2 ps at u_read.u_compute_port.cmp_rsp_data[56]$_DFFE_PP_

Before and after
----------------

Both runs are clean checkouts on the same placement (density 0.60). The
clock figures are from ``make clock-report`` at SS, the rest from sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - R10 (e22369b)
     - R11 (b00e1f2)
   * - Worst setup slack, func SS (ps)
     - +64.1
     - +95.7
   * - Worst hold slack, FF, both modes (ps)
     - +11.9
     - +11.1
   * - Worst hold slack, SS (ps)
     - +30.2
     - +26.8
   * - Regional gates against plan (ps)
     - -9.0 to -7.1
     - -9.3 to -7.3
   * - Latest register core / cmp / cfg (ps)
     - 334.5 / 316.3 / 306.1
     - 331.6 / 315.9 / 307.5
   * - Core skew (ps)
     - 72.7
     - 48.1
   * - Read macros against their registers (ps)
     - -33.8 to -23.3
     - -33.6 to -22.8
   * - Worst regional enable slack at SS (ps)
     - +191.3 (crossbar)
     - +143.3 (read)
   * - Power at TT (mW)
     - 167.4
     - 167.5
   * - Static IR drop VDD / VSS
     - 1.13% / 0.92%
     - 1.12% / 0.92%
   * - Placed cells, cell area (um2)
     - 80,083, 12,253.1
     - 80,554, 12,294.8
   * - SLVT share
     - 0.9%
     - 1.3%
   * - Hold repair: ends under 14 ps, cells added
     - 2,856, 2,934
     - 2,884, 2,956
   * - Mutants caught, all / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20

The core skew fell by 24.6 ps because the crossbar registers now come at
283.6 to 297.0 ps instead of 261.7 to 274.7 ps. Setup at SS rose by
31.6 ps. The worst path is now an ingress path into the bank tracker
(``u_ingress_a.u_unswizzle.out_slot[0]`` to ``u_banks.u_tracker.busy[15]``),
launched 359.7 ps and captured 292.9 ps after the edge, derated. In R10 the
worst path went from the unswizzle table into the map control's AXI address
register. Hold at FF fell by 0.8 ps. The hold repair reported 14.0 ps, so
the gap between the two timers was 2.9 ps, against 2.1 ps in R10.

The worst regional enable is now the read gate's, at +143.3 ps, against
+218.4 ps for the same path in R10. Its launch and capture latencies moved
by less than 1 ps, but its data delay grew from 444.0 to 516.9 ps, so its
decode logic or wire to the read gate site was placed differently. It
stays inside the specification's budget for decode and wire, as
``r11_paths.rst`` shows term by term.

Release run
-----------

``signoff run signoff/dlt.toml --release --out build/signoff/release -j 8``
ran on R11's build, in the same clone, and took 59 minutes. It ran every
check of the whole run again and compared ``runs/signoff.csv`` with what it
measured. Nothing was open.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3451 s
   PASS  mutants      2 of 2 items passed, 3521 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dlt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.1 is declared on b00e1f2. Its tag ``v1.1`` was made in a working
clone and is not in the repository. Nothing went into the pending list.

What failed or went unchecked
-----------------------------

- Nothing in the sign-off or in our own checks failed.
- Our own clock margins were not all met on the third placement of
  ``clock_margins.rst`` (density 0.58), whose latest core register came at
  340.7 ps against our 335 ps. That layout and the second one were not
  signed off.
- The banks gate routes 9.3 ps early of plan, inside our 10 ps with 0.7 ps
  of room, and inside the specification's 25 ps.
- Three mutants survive (26, 30 and 106), as listed in ``tb/README.rst``.
- DRC ran on sign-off's sample of 114 of the 567 windows.
- Every figure that involves the SRAM and register-file macros rests on
  their typical-only models and is an estimate. The worst hold path at FF
  (+11.1 ps) ends on an address pin of ``u_bank_15``, so it is one of them.
- ``make lvs`` of the flow was not run (it fails as installed); sign-off's
  own LVS item passed.
