First routed layout and whole sign-off (R1 to R3)
=================================================

The clock trees, routing, fill and GDS were built by ``make final`` from the
placement of P3. The layout runs that led there (trunk and macro branches,
router spacing at stacked SRAMs, overflow at the keep-out's corners) are
summarized in the commit of 88086ac; each was judged at global route.

R1: whole sign-off
------------------

``signoff run`` on the routed DEF and GDS of the working tree over 3f175c3
ended SIGNOFF FAIL with 18 checks passing. Excerpts::

    ERROR equiv        yosys exited with 1: final.v: ERROR: Cannot add cell `\clock_macros_0'
                       because a signal with the same name was already created
    FAIL  parasitics   235 of 76865 loaded nets have no or partial parasitics: clock_macros_0, ...
    FAIL  slack        hold/shift/SS: -0.0386 ns, scan_in[15] to ...cmp_rsp_data[261]/SI; 139 endpoints
    FAIL  drc          rule/V1.S.3: 116 markers; stock blocks have none
    PASS  lvs, routing, macros, grid, placement, clocks, electrical, sdc, constrained,
          exceptions, corners, bench, coverage, size, design

Cause: the tree script named each net it created after its own buffer, so the
written netlist held a wire and a cell of one name. Every check that reads the
netlist (equivalence, rtl, structure, crossings, power, ir, gate simulation)
stopped there, and extraction lost those 235 clock nets. In shift mode the
functional D paths between the core and cmp trees missed hold against the
single test clock by up to 34 ps.

Fix: the nets take a suffix of their own (``flow/cts.tcl``); in shift mode the
scan flops' D pins of the read side carry no hold check, because scan_en at 1
selects SI at every one of them (``constraints/shift.sdc``, with the reason).
The low AXI response bit and the byte-offset address bits are listed as
constant and unread.

R2: the checks again
--------------------

On the layout rebuilt with the rename (6 threads, commit 88086ac) and the
constraints of c624413: equiv, rtl, crossings, parasitics, power, routing,
macros, electrical and placement pass. What stays::

    FAIL  slack   hold/func/FF: -0.000165 ns, ...u_queue.port_data[79] to u_bank_13.u_ram/wd_in[15]
                  output_hold/shift/FF: -0.01198 ns, clk_core to clk_cfg
    FAIL  ir      drop/VDD: 3.8264 % (at most 2), 26.8 mV at u_rsp_ram_1.u_ram
                  drop/VSS: 3.353 %, 23.5 mV at u_rsp_ram_1.u_ram

The structure check failed in R2 only on the two allowances added in c624413.
Gate simulation of the final netlist and the deck's DRC were not rerun on this
layout; both are in ``signoff/pending`` with the other misses.

R3: clock report
----------------

``make clock-report`` on the layout rebuilt at c624413 with 4 threads passed
every clock target: insertion 325.1 (core), 344.7 (cmp) and 315.7 ps (cfg) mean
at SS, skew 45.1, 7.0 and 17.3 ps, port registers within 6.3 ps of their mean,
every regional gate 3.8 to 17.8 ps early against its plan
(``r3_gate_arrivals.rst``), 99.2% of flops gated, 0.9% SLVT. The layout differs
slightly from R2's because the thread count differed, so R2's sign-off figures
and R3's clock figures come from two builds of the same commit's scripts.

Not run: the IR-drop rework of the FIFO row, a hold ECO on the routed
database, and a whole sign-off with ``--record``.

R4: denser M7 grid
------------------

With the M7 straps at twice the density (width 1.088 um as well left one
global-route gcell over, so the width stayed 0.544 um), the layout routed
clean again. ``signoff run --only power,ir,slack,parasitics,equiv,structure,
crossings,routing,electrical,clocks`` gave setup slack +72.6 ps, func hold
met at every corner, power 167.3 mW, and IR drop 3.51% on VDD and 3.14% on
VSS at ``u_rsp_ram_1`` (from 3.83% and 3.35%). The shift-mode misses left are
8 ps on the ``rst_core_n`` synchronizer and 2 to 6 ps of ``clk_cfg`` output
hold. The scan shift simulation passed on this final netlist (16,867 bits).
The clock report was not rerun on this layout.
