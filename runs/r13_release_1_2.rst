Closing run R13 and release 1.2
===============================

Run R13 is the closing run of release 1.2, the first ECO (the LOST_LINE
register) on release 1.1's routed layout. A clean clone of commit dc73d22,
with an empty ``build/`` linked to a folder outside the clone, ran ``make
signoff SIGNOFF_FLAGS=--record THREADS=8``. That rebuilt v1.1 from synthesis
to GDS, signed it off, ran our own checks on it, applied the ECO to its
routed database, signed the ECO off and ran our own checks on the ECO
layout. It took 3 hours 8 minutes (08:09 to 11:17). The same build then
took ``signoff run signoff/dlt-eco1.toml --release --out
build/signoff/release-eco1 -j 8``.

Commit dc73d22 holds the code of run R12 (commit 43664be) and R12's
recorded figures in ``runs/signoff.csv``; the commits between them change
documents and records only. R13 reproduced R12 exactly. The ``--record``
run wrote the same 28 figures, so ``runs/signoff.csv`` did not change.

Report lines
------------

.. code-block:: text

   figures: bench_cycles_per_line=2 synth_cells=58177 ... setup_slack_ns=0.095745 hold_slack_ns=0.011118 ...
   SIGNOFF PASS dlt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_cycles_per_line=2 synth_cells=59044 ... setup_slack_ns=0.052011 hold_slack_ns=0.01051 ...
   SIGNOFF PASS dlt-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

From the ECO's report:

.. code-block:: text

   frozen ports pass 0 changes
   frozen pins pass 0 changes
   frozen pin_order pass 0 changes
   frozen outline pass 0 changes
   frozen placement pass 0 changes
   goals cells_moved pass 0 (at most 0)
   goals cells_added pass 756 (at most 6800)
   goals cells_removed pass 0 (at most 1900)
   goals nets_rerouted pass 1644 (at most 3000)
   equiv registers pass 15930 of 15930 registers' next states proved equal to the synthesised netlist
   mutants all pass 93.333 % (at least 85), 28 of 30 caught
   mutants control pass 95 % (at least 70), 19 of 20 caught
   slack setup/func/SS pass 0.052011 ns, u_banks.g_half[0].g_pair[1].u_queue.dropped_tag[0] to u_banks.u_tracker.u_lost_line.slot[6]

Our own checks, on each layout in the same run:

.. list-table::
   :header-rows: 1

   * - check
     - ``dlt`` (v1.1)
     - ``dlt-eco1``
   * - clock report
     - pass: latest core register 331.6 ps, core skew 48.1 ps, gates 7.3 to 9.3 ps early
     - pass: latest core register 332.0 ps, core skew 47.2 ps, gates 7.0 to 8.9 ps early
   * - ``scan_en`` settling, SS
     - scan flops 1,402.2 ps, clock gates 1,347.2 ps
     - scan flops 1,413.7 ps, clock gates 1,356.1 ps
   * - floorplan check
     - pass (placed DEF, all seven items)
     - pass (routed DEF, outline, utilization, pins, macros, scan)
   * - four-state reset check
     - XCHECK PASS
     - XCHECK PASS
   * - scan shift
     - SCAN PASS, 16 chains of 545 to 1,023 flops, 16,867 bits
     - SCAN PASS, 16 chains of 545 to 1,026 flops, 16,921 bits
   * - views and delivered SDC
     - views pass, every slack within 1 ps of sign-off
     - views pass, every slack within 1 ps of sign-off

Release run
-----------

The release run took 65 minutes (11:18 to 12:22) on R13's build, in the
same clone. It ran every check of the whole run again and compared
``runs/signoff.csv`` with what it measured. Nothing was open.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3770 s
   PASS  mutants      2 of 2 items passed, 3840 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dlt-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.2 is declared on dc73d22. No tag is made. Nothing went into the
pending list.

Work after the release commit
-----------------------------

Three changes landed after dc73d22. None of them touches the layout, the
RTL or the constraints.

- The floorplan check now reads routed DEFs (commit f355858). It used to
  take a routed wire's patch (``RECT``) for a point of its path, which drew
  wires through the keep-out, and it did not know the vias that the
  technology LEF defines. The flow's final report also deletes the routing
  obstructions, so ``--routed`` judges the keep-out by cells and wires.
  Run by hand on R13's layouts, all seven items pass on the ECO's routed
  DEF (no cell and none of 1,837,443 wire and via shapes inside the
  keep-out; chains of 1,025 to 1,026 flops) and the keep-out and layer
  items pass on v1.1's (1,802,560 shapes). ``make signoff`` now runs them.
- The lost-line bench test's clock-gate step sends two same-phase pairs
  10 core cycles apart in each of three rounds, so that it drops a word
  at every seed (commit b5d9648). Before, one pair a round lost a word
  only under one of the two read beats for some burst orders, and
  ``+test=lost_line +seed=5`` failed. Seeds 1 to 30 now pass, and 31 to
  400 passed on the same patch before a change to its comments. With the
  reads taken away from under the pairs, the step fails with ``clock
  gates: no write lost a word after the gates had closed``. A partial
  sign-off of that commit (``--only lock,design,bench,coverage,mutants``)
  passed: 28 of 30 and 19 of 20 mutants, 99.0% of lines and 98.8% of
  branches, the same as in R13.
- The interface specification now says that AXI reads wait for the
  probe's APPLY to end, so ``PROBE_STATUS.APPLYING`` always reads 0
  (commit d2f4c95).

What failed or went unchecked
-----------------------------

- Nothing in the sign-off or in our own checks failed.
- DRC covers sign-off's sample of 114 of the die's 567 windows. Every
  figure that rests on the SRAM and register-file macros is an estimate
  from their typical-only models.
- v1.1's clock-gate clones put up to 50 pins on some ``scan_en`` nets
  after the tree, above the floorplan check's 32 for new nets. The ECO adds
  no pin to them.
- 28 of the ECO's scan links run 46 to 104 um. Shift timing passes with
  them.
- The three surviving mutants are v1.1's, with their reasons in the bench's
  README.
