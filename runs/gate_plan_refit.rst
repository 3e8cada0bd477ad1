Gate plan refitted before the freeze (R8)
=========================================

In R5 every regional gate met its plan, but the crossbar registers were
clocked up to 359.2 ps after the pin at SS, past the 350 ps insertion
target, while the ingress registers came at 316.6 ps. The first plan took the
subtrees of the first trees (crossbar 213 ps) and a target of 345 ps, and the
crossbar's routed subtree had grown to 226 ps. The trunk delayed the crossbar
gate to its planned 132 ps all the same.

The plan now takes R5's routed subtrees (ingress 226 ps, crossbar 226, banks
206, read 181) and a target of 330 ps: 104 ps for the ingress, command and
crossbar gates, 124 for banks, 150 for read and 85 for cfg as before
(commit 7a0711e). The crossbar gate then needs no delay in front of it.

``make signoff SIGNOFF_FLAGS=--record`` in the work tree at 7a0711e, 8 threads,
33.7 minutes::

    PASS  lock         2 of 2 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dlt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - R5
     - R8
   * - crossbar registers, mean / latest at SS
     - 354.5 / 359.2 ps
     - 325.3 / 330.1 ps
   * - core insertion, mean / latest
     - 325.7 / 359.2 ps
     - 322.7 / 345.8 ps
   * - core skew
     - 49.7 ps
     - 36.8 ps
   * - gates against plan
     - 3.5 to 17.2 ps early
     - 16.0 ps early to 4.1 ps late
   * - setup slack, func SS
     - +65.3 ps
     - +88.3 ps
   * - hold slack, FF
     - +8.5 ps
     - +7.0 ps
   * - static drop VDD / VSS
     - 1.15% / 0.92%
     - 1.14% / 0.92%
   * - mutants (R7's bench)
     - 28 of 30 / 17 of 20
     - 28 of 30 / 18 of 20

The own checks passed in the same run: the clock report
(``r8_gate_arrivals.rst``), the floorplan and scan check, the reset check,
the scan shift (16,867 bits) and the views. The lock was compared; the
record was written rather than compared, because the figures moved.
