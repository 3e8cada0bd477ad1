Grid rework, tree clusters and hold ECO (G1 to G5, R5)
======================================================

Run R4 left three misses that the layout had to close: 3.51% of static drop
on VDD at the response FIFO row, 135 V1.S.3 markers in the deck's DRC (R4's
whole run), and shift-mode hold of 2 to 8 ps. The shift-mode misses went to
the constraints (commit 956797e); this record covers the layout.

Cause of the drop
-----------------

Sign-off's solver put the worst node at ``u_rsp_ram_1``. Each register file
draws about 6.2 mW (Liberty's share and the specification's 2 mW) through
8.36 um of width, and the core grid laid only one M5 strap of each net across
it. In R4's current file the two M5-to-M6 vias on that strap carried 3.2 mA
each, the largest currents of the whole grid::

    M5 110.652 175.844  M6 110.652 175.844  3.232e-03
    M5 110.652 165.044  M6 110.652 165.044  3.225e-03

Cause of the markers
--------------------

Every marker lay 48 nm west of an M5 strap of the grid (x = 2.412 um modulo
5.4 um), at a V1 of the M1-to-M5 via stacks. Such a V1 has no M2 end cap, and
the router's V1s beside it were 30 nm away corner to corner. The stock grid
starts its stacks on M2 rails over the M1 rails, which give the cap.

Trials
------

Each trial was built from the same netlist to GDS with 8 threads, and its
clock report was run. The drop in the table is a screening figure, not a
sign-off one: sign-off's IR script of R4, with R4's instance powers, rerun on
the trial's DEF. On R4's own DEF it gave R4's 3.51% and 3.14% exactly.

.. list-table::
   :header-rows: 1

   * - trial
     - grid and tree
     - global route
     - drop VDD / VSS (screening)
     - core skew, insertion (ps)
     - outcome
   * - G1
     - M2 rails, M6 pitch 5.4 um (from 10.8)
     - 1 gcell over after the repair
     - 1.79% / 1.67%
     - not reached
     - the register files still the worst nodes
   * - G2
     - G1 and M5 straps at 1.08 um over each register file
     - 0 over, 0 router violations
     - 1.33% / 0.91%
     - 81.8, 337.9 (fail)
     - the ingress tree had six levels (five in R4), 30 ps later
   * - G3
     - G2 with M6 at 10.8 um, clusters of 64 sinks
     - 0 over, 0 router violations
     - 2.01% / 1.86%
     - 72.3, 319.9
     - the register files the worst nodes again
   * - G4
     - G3 and M6 straps at 2.7 um over each register file
     - 0 over, 12 router violations
     - not run
     - 93.5, 333.5 (fail)
     - V6 cut spacing where the macro grid's M6 meets an M7 strap at its
       edge, and a crossbar tree 30 ps later
   * - G5
     - G2 with clusters of 64 sinks
     - 0 over, 0 router violations
     - 1.14% / 0.92%
     - 49.7, 325.7
     - taken

On G2's placement alone, the tree stage with clusters of 64 sinks (the most
that the tree builder takes) gave the ingress subtree 235 ps against 260 with
40, and five levels again. Clusters of 64 and a longer distance between tree
buffers together cut the crossbar subtree from 234 to 172 ps, which the
planned gate arrivals do not allow for, so that was left.

G5 is the grid of commit 217cf2f. Its routed clock figures at SS: registers
of the ingress region at 316.6 ps mean, crossbar 354.5, banks 333.3, read
314.1, cmp 336.2 and cfg 313.0; every gate 3.5 to 17.2 ps early against its
plan.

Hold ECO
--------

``make eco`` repairs hold on the routed database with a 10 ps margin, one
session a mode and a corner. On a rebuild of G5 with every constraint change
(``make final views``, 8 threads) it added 83 cells in func mode at FF (hold
+3.0 to +10.1 ps, 81 endpoints under the margin) and one in shift mode
(+8.3 to +10.1 ps), rerouted 176 nets with no router violation, and left the
slow corner unchanged (setup +60.3 ps by the router's extraction, which reads
setup about 10 ps worse than sign-off's). The views built and passed their
check.

R5: whole sign-off
------------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
25de6fb, with 8 threads, rebuilt the block to GDS (ECO included) and took
35.6 minutes in all. The verdict and the main lines::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
          note: the deck ran on 114 of the die's 567 windows; --seed draws others
    PASS  mutants      2 of 2 items passed
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dlt: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - R4
     - R5
   * - setup slack, func SS
     - +72.6 ps
     - +65.3 ps
   * - hold slack, func FF
     - +2.3 ps
     - +8.5 ps
   * - hold slack, shift FF
     - -8.0 ps
     - +8.5 ps
   * - static drop VDD / VSS
     - 3.51% / 3.14%
     - 1.15% / 0.92%
   * - worst drop at
     - ``u_rsp_ram_1``
     - ``clock_macros_1_0_1``, a macro clock buffer at the FIFO row
   * - V1.S.3 markers
     - 135
     - 0
   * - power on the workload (TT)
     - 167.3 mW
     - 167.2 mW
   * - core skew, insertion (own clock report)
     - 45.1, 325.1 ps (R3)
     - 49.7, 325.7 ps

The project's own checks passed in the same ``make signoff``: the clock
report (``r5_gate_arrivals.rst``), the floorplan and scan check, the
four-state reset check, the scan shift through all 16 chains of the final
netlist (16,867 bits) and the hand-off views with their check. The lock was
not compared, because the clean checkout had no lock folder beside it. The
deck ran on a sample of 114 windows, as it does for every block. The five
surviving mutants are those of R4.

R6: whole sign-off beside the lock
----------------------------------

The same ``make signoff`` in the work tree at commit 1ae424f, whose design
files equal 25de6fb's, took 42.9 minutes beside a bench run of its own and
compared the lock and the recorded figures as well::

    PASS  lock         2 of 2 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS dlt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure but the RTL simulation's run time equals R5's, so the layout
rebuilt exactly.
