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
       (469 ps high), so only its rising edges carry timing.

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
       the map tables, control and status. Stores come back disabled. Requests in flight on the
       compute port are answered with status aborted.
   * - ``rst_cmp_n``
     - 8 cmp cycles
     - The cmp side of the read port. Outstanding requests are dropped, so
       the cluster should be reset with it. Writes are not affected.

The clocks must run while a reset is low, because the block is reset through
its clock edges. The AXI manager is expected to be reset together with
``rst_core_n``, since a transaction in flight at a core reset is abandoned.

Hand-off views
==============

The Makefile builds every view from the routed database.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Contents
   * - GDS
     - The routed block with the macro layouts merged.
   * - LEF
     - Abstract with pins and obstructions on M1 to M7, with the keep-out
       left open.
   * - Liberty
     - Timing views at SS and FF, each written in a session with only that
       corner loaded, from constraints without a driving cell on the ports.
   * - Netlist
     - Gate-level Verilog of the routed block, macros as instances.
   * - SPEF
     - Parasitics at the slow and fast extraction corners.
   * - SDC
     - Constraints for the functional mode (``func``) and the shift mode
       (``shift``).
   * - Gate report
     - Planned against measured arrival at each regional clock gate.

Floorplan and keep-out
======================

The block is a landscape rectangle of about 247 x 190 um. The outline, pin
positions and gate sites are frozen at RTL freeze. The block keeps a 30 x 30
um area free of cells and wires on M1 to M7, with its west edge at 58% of the
core width and its south edge at 16% of the core height, for the chip's
thermal sensor and process monitor. DFI pins are on the south edge (M5),
compute pins and ``clk_cmp`` and ``rst_cmp_n`` on the north edge (M5), AXI,
``clk_core``, ``rst_core_n`` and ``clk_cfg`` on the west edge, and scan on
the east edge (M4 or M6 on both). The supply pins are the block's M7
straps. The block uses M1 to M7 only, so the chip reaches the sensor in the
keep-out, and crosses the block, on M8 and M9.

IR drop and power
=================

The IR-drop limit is 2% per rail for block and chip together, and the two
drops add. The block's design target is 1% per rail, which leaves the other
1% to the chip's grid from its bumps to the block's M7 straps. The macros
account for 88 mW. The measured static drop and the block's total power at
the workload's activity are to be measured.

Open items
==========

* The outline, pin positions, gate sites and their planned arrivals are
  frozen at RTL freeze. Until then they follow the first estimates.
* Insertion delay, skew, port-register spread, the ``clk_cfg`` match and
  the gate arrivals are to be measured on the routed block.
* Static IR drop, total power and the cell count are to be measured.
* ``WQ_DEPTH`` is planned at 2 and is confirmed on the first trial
  placement.
* All timing that involves the SRAM and register-file macros rests on their
  typical-only models and is an estimate.
* The block is not signed off yet.
