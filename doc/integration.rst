=================
Integration notes
=================

The ``dlt`` block is a flat, routed ASAP7 block for one buffer die of a DDR5
near-memory DIMM. It snoops the host's DFI writes, stages each line in a
32 KB buffer and serves line reads to the compute cluster. These notes cover
what the chip needs to place, clock, reset and time it. The ports and the
behaviour at them are in the interface specification.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 62

   * - Pin
     - Edge
     - Period
     - Notes
   * - ``clk_core``
     - west
     - 0.938 ns
     - From the chip PLL. The pin sits near the height of the boundary
       between the south band and the macro band. Insertion delay inside the
       block at most 350 ps at SS.
   * - ``clk_cmp``
     - north
     - 1.25 ns
     - From the compute cluster's PLL, asynchronous to core. Insertion delay
       at most 350 ps at SS.
   * - ``clk_cfg``
     - west
     - 1.876 ns
     - Output. The block's cfg clock, which is ``clk_core`` divided by two
       with a gate. It is high in the first half of every second core cycle
       (469 ps high), so only its rising edges carry timing. While the core
       logic is held in reset the gate stays open and ``clk_cfg`` runs at
       the core rate.

In shift mode the 100 MHz ``test`` clock drives both ``clk_core`` and
``clk_cmp``, ``scan_en`` is 1, and every clock gate inside the block is
open, ``clk_cfg`` included.

Timing AXI against ``clk_cfg``
------------------------------

The AXI port runs on the cfg clock, so the block forwards that clock. Clock
the AXI manager from ``clk_cfg`` as it leaves the block, or from a clock
with the same phase at the block's pins. The pin's arrival matches the mean
arrival at the block's AXI registers within 30 ps at SS and FF, so the budget
can be counted from the ``clk_cfg`` edge at the pin.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Direction
     - What the chip must meet, from the rising edge of ``clk_cfg`` at the
       block's pin
   * - Into the block (``axi_*`` inputs)
     - Valid at the pin no later than 750 ps after the edge. The inputs may
       change right after the edge.
   * - Out of the block (``axi_*`` outputs)
     - Valid at the pin 1126 ps after the edge (1876 - 750), leaving the
       chip 750 ps to the next edge. They do not change before the edge.

Allow 30 ps either way for the match between the pin and the registers.
``clk_cfg`` is generated from ``clk_core`` and shares its source, so the
chip can time paths between its core and cfg logic as synchronous.

The other ports are timed against their own clocks. DFI inputs have 420 ps
of input delay on ``clk_core``, and the compute port has 625 ps of input and
output delay on ``clk_cmp``. The block's budgets count from the mean clock
arrival at its port registers, which stay within 20 ps of their mean at SS
and FF.

Resets
======

Both resets are active low and asynchronous. Each is synchronized inside the
block, on assertion and on release, and each can be used alone.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Pin
     - Minimum low time
     - Resets
   * - ``rst_core_n``
     - 16 core cycles
     - The core and cfg logic, that is the staging state, the valid bits,
       the map tables, control and status. Stores come back disabled.
       Requests in flight on the compute port are answered with status
       aborted.
   * - ``rst_cmp_n``
     - 8 cmp cycles
     - The cmp side of the read port. Outstanding requests are dropped, so
       the cluster should be reset with it. Writes are not affected.

The clocks must run while a reset is low, because the block is reset through
its clock edges. The AXI manager must be reset by ``rst_core_n`` together
with the block. A transaction in flight at a core reset is abandoned, and
``clk_cfg`` runs at the core rate during the reset, at which the manager's
paths are not timed.

Scan
====

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Port
     - Use
   * - ``scan_en``
     - 0 in functional mode and 1 in shift mode, where it also opens every
       clock gate. It changes only between shift and capture, and its paths
       have half a test period (5 ns).
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - Chains 0 to 14, 1,022 or 1,023 flops each on ``clk_core`` (cfg
       flops included), in run R8.
   * - ``scan_in[15]``, ``scan_out[15]``
     - Chain 15, the 545 flops on ``clk_cmp``.

In shift mode the tester drives the 100 MHz ``test`` clock on both
``clk_core`` and ``clk_cmp``, with a third of the period outside for every
port. The scan ports are also constrained in functional mode, where the core
chains have half a core period outside and chain 15 half a cmp period.
The order of each chain is in the chain table that placement writes.

Hand-off views
==============

``make views`` builds the views from the final layout into
``build/dlt/views/`` and checks them (``scripts/check_views.py``). Each
Liberty file is written in a session with only its corner loaded, from the
constraints without drivers on the ports (``DLT_VIEWS`` skips them), because
the timing model would count the clock port's driver into every arc.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - View
     - Contents
   * - ``dlt.gds``
     - The routed block with the macro layouts merged.
   * - ``dlt.lef``
     - Abstract with the pins, the M7 supply straps as pins, and
       obstructions over the whole die on M1 to M7 except the keep-out.
   * - ``dlt_func_slow.lib``, ``dlt_func_fast.lib``
     - Timing models of the functional mode at SS and FF. Arcs are
       relative to ``clk_core`` and ``clk_cmp``, and ``clk_cfg`` is an
       output with an arc from ``clk_core``.
   * - ``dlt_shift_slow.lib``, ``dlt_shift_fast.lib``
     - Timing models of the shift mode. The tester drives one test clock
       into both clock pins, so every arc is relative to ``clk_core``, and
       ``clk_cmp`` has no arc of its own. Drive both pins from the same test
       clock with equal arrival at the block's pins.
   * - ``dlt.spef``
     - Parasitics extracted from the final layout. ASAP7 has one set of RC
       rules, so the one file serves every corner.
   * - ``dlt.v``
     - Gate-level netlist of the routed block, without power pins, taps or
       fillers, macros as instances.
   * - ``dlt_func.sdc``, ``dlt_shift.sdc``
     - The block's constraints for both modes, as sign-off reads them. They
       source the sign-off command's port-budget helper and expect
       ``::clock_tree_built`` at 1.

The final DEF, the scan chain table (placement's ``scan_chains.tsv``) and
the gate-arrival report (``make clock-report``) come with them. The timing
models leave out the paths of exceptions given with ``-through`` or ``-to``,
which makes them slightly tight.

Floorplan and keep-out
======================

The die is 263.412 x 203.58 um, with a core of 259.092 x 199.26 um (1.300:1)
and 2.16 um on every side. The outline, pin positions, gate sites and their
planned arrivals are frozen with the RTL. The block keeps a
30 x 30 um area free of cells and wires on M1 to M7 for the chip's thermal
sensor and process monitor. Its south-west corner is 152.43 um from the die's
west edge and 34.04 um from its south edge (58% of the core width and 16% of
the core height). The DFI pins are on the south edge and the compute pins,
``clk_cmp`` and ``rst_cmp_n`` on the north edge, all on M5. AXI,
``clk_cfg``, ``clk_core`` and ``rst_core_n`` are on the west edge and scan on
the east edge, all on M4. The block specification gives their positions. The supply pins are the block's M7 straps. The block uses
M1 to M7 only, so the chip reaches the sensor in the keep-out, and crosses
the block, on M8 and M9.

IR drop and power
=================

The IR-drop limit is 2% per rail for block and chip together, and the two
drops add. The block's design target is 1% per rail, which leaves the other
1% to the chip's grid from its bumps to the block's M7 straps. Fed over all
of its M7 straps, the block drops 1.14% on VDD and 0.92% on VSS (run R8),
so VDD leaves the chip 0.86% rather than 1%. The worst node is a macro clock
buffer beside the response FIFO row, in the north band. On the workload the
block draws 167.3 mW at TT, 149.4 mW of it in the macros (their Liberty
power and the specification's share), so the figures are estimates.

Open items
==========

* All timing that involves the SRAM and register-file macros rests on their
  typical-only models and is an estimate, as do power and IR drop.
* The block is larger than planned: 58,200 cells after synthesis, 66,432
  placed and 75,641 routed (run R8), against 43,000 and about 50,000.
* In the shift-mode Liberty every arc is relative to ``clk_core``.
