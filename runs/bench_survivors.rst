Tests for the surviving mutants (R7)
====================================

Runs R5 and R6 left five mutants alive (26, 30, 105, 106 and 111), 28 of 30
and 17 of 20 caught. Each was worked from the specification for something
it changes at the ports or registers, with the RTL frozen.

Mutant 111 keeps a tracker of subchannel a free. The interface specification
counts a write as in flight until the cycle after its last SRAM write, so a
ninth full-rate write at ``WR_LAT`` 63 must overrun and leave all nine lines
not valid. The inflight run now checks that on each subchannel, alone and
after a write without an open row has cancelled the eight, and checks that a
ninth write 14 cycles later is stored with the eight. The interface
specification now says outright that a superseded or cancelled write keeps
its place until then. The overflow run also checks the drop order of pairs
a phase apart, with either subchannel ahead.

``signoff run --only lock,design,bench,coverage,mutants,gatesim`` on the
final netlist of R6 with the new bench::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
          note: survivor 26 (all): ... u_cmd_capture_b.cmd_active stuck at 1
          note: survivor 30 (all): ... clk inverted at pin clk of u_bank_11.u_ram
          note: survivor 105 (control): ... allocate[3] inverted ... in the logic of u_banks.u_tracker.older
          note: survivor 106 (control): ... 'state != IDLE' stuck at 1, in the logic of u_probe.u_elimination.busy

.. list-table::
   :header-rows: 1

   * - figure
     - R5
     - R7
   * - mutants, all modules
     - 28 of 30
     - 28 of 30
   * - mutants, control logic
     - 17 of 20
     - 18 of 20
   * - coverage, lines / branches
     - 98.7% / 98.7%
     - 98.7% / 98.7%
   * - ``cycles_per_line``
     - 2.00
     - 2.00

The four left are listed in the testbench's README with their reasons: 26
and 106 change nothing that the specification makes visible, 30 shows only in
the timing at one macro, and for 105 no stimulus was found. They stay open.
