First ECO: LOST_LINE on the v1.1 layout
=======================================

The first functional change after release 1.1 adds the LOST_LINE register
(0x024) as an ECO on run R11's layout. The patched RTL is synthesized with
v1.1's script for the equivalence proof, and the 577 cells of the added logic
(42 flops) are synthesized on their own from the same log module and put into
the routed, hold-repaired and filled v1.1 database by ``flow/eco1.tcl``. The
estimate of the ECO's figures was derived before the first trial, in the
specification (Engineering change orders, Estimate). The trials below ran on
a rebuild of b00e1f2 in this session, which gave R11's cell counts and hold
repair (80,554 cells, 2,956 hold cells in the last stage) exactly.

Patch points
------------

All were found by register name in the v1.1 layout.

=====================================  ============================================================  =====
Patch point                            Registers                                                     Nets
=====================================  ============================================================  =====
Drop records                           ``dropped``, ``dropped_sub``, ``dropped_tag`` of 10 queues    50
Tracker entries                        ``u_banks.u_tracker.busy``, ``slot``, ``older``               224
STATUS clear                           ``u_axi.cfg_req``, ``cfg_write``, ``cfg_addr``,               18
                                       ``cfg_wstrb``, ``cfg_wdata[1]``, ``u_map_control.cfg_ack``
Read path                              D inputs of ``u_map_control.cfg_rdata`` (26 bits) and         29
                                       ``cfg_error``, ``read_wait``, ``u_probe.applying``
Core reset                             a copy of ``core_delay[5]``'s QN in its buffer tree,          1
                                       2 um from the tracker
Clock                                  15 ``clk_banks`` leaves without a local gate or SRAM          15
Scan                                   chains 0 to 14, 42 insertion points, 9 ``scan_en`` nets       9
=====================================  ============================================================  =====

Trials
------

*T21, patch alone.* With the added cells as synthesis sized them and no
repair, every added path missed: the worst setup slack at SS was -659.9 ps,
from ``g_pair[1].u_queue.dropped_sub`` through the entry decode and the count
adder to ``count[10]``, and -350.9 ps into ``cfg_error`` from the reset copy.
A dropped record's QN net (10 loads, 17.3 fF) had a 220 ps slew, and x1 gates
drove nets across the macro band. The chain trace also stopped at first on an
inverter pair that timing repair had put on a chain link (FLW-969, chain 0
traced to 361 flops), and then followed buffers and inverters.

*T22, repair on the placement.* Design rules and setup were repaired before
routing with every v1.1 cell held (``set_dont_touch``) and locked, and the
added logic was synthesized against input and output delays that leave half
the period for wires. Setup went from -482.0 ps on the placement to +74.2 ps,
with 347 repair cells, and to +42.3 ps after routing. Sign-off of this layout
(all checks) passed placement, frozen (0 cells moved, 942 added, 0 removed,
1,904 nets rerouted), equiv, rtl, bench, gatesim, DRC, LVS, routing and
goals. It failed four ways:

.. code-block:: text

   FAIL  frozen       fail listed: 1 frozen.except names that match no change: FILLER_*
   FAIL  parasitics   126 of 83628 loaded nets have no or partial parasitics (unrouted or open?):
                      _009810_, clknet_leaf_73__017527_, ...
   FAIL  slack        hold/func/FF: -0.013308 ns, u_banks.u_tracker.u_lost_line.slot[2]$_SDFFE_PP0P_/QN
                      to u_ingress_a.u_bursts.fifo_due[12][0]$_DFFE_PP_/SI
   ERROR power        the parasitics do not fit the layout (net u_banks.u_tracker.u_lost_line.slot\[5\]$_SDFFE_PP0P_
                      not found)

The added flops had plain brackets in their names, where v1.1's are escaped,
so the DEF read them as bus bits and extraction lost their pins on every
net that touches them. The hold miss sat on such a net. The added flops now
take escaped names. Sign-off leaves filler cells out of its comparison, so
the exception for them matched nothing and was removed. Of the 347 repair
cells, 207 did not touch an added cell: on the placement estimate some v1.1
paths read late, and the repair buffered them although they met timing on
their routed wires.

*T23, v1.1 nets held.* Every v1.1 net that the ECO leaves as it was is held
too. Setup on the placement reached -58.7 ps with 159 repair cells (held v1.1
paths read late by the estimate and stay so), and -53.1 ps after routing at
SS. The slow repair session then moved a v1.1 cell by one site while sizing
(FLW-958, ``rebuffer7623`` at 120150 to 120204). The repair sessions now
lock every v1.1 cell as well.

*T24, locked and with a margin.* The slow session aims at 30 ps of setup and
reached +36.7 ps by sizing 58 added cells, with no cell added. The fast
session added 20 hold cells. This is what ``make eco1`` builds. Chains 0 to
6 and 10 to 14 took three flops each and chains 7 to 9 two, so seven end at
1,026 flops and eight at 1,025. Most chains do not pass near the log, which
sits by the tracker in the macro band, so 28 insertions lie 46 to 104 um from
their chain's nearest member, and those links are long wires.

.. list-table::
   :header-rows: 1

   * - trial
     - repair cells before routing
     - setup on the placement (ps)
     - hold cells
     - setup after the repair sessions, SS (ps)
     - v1.1 cells changed
   * - T21
     - 0
     - not repaired
     - 25
     - -659.9
     - none
   * - T22
     - 347
     - -482.0 to +74.2
     - 18
     - +42.3
     - none, 207 repair cells on v1.1 paths
   * - T23
     - 159
     - -482.0 to -58.7
     - 20
     - stopped at FLW-958
     - one moved by a site
   * - T24
     - 159
     - -482.0 to -58.7
     - 20
     - +36.7
     - none

A sign-off run of T24 restricted to placement, frozen, electrical,
parasitics, slack, power and IR passed each of them (frozen: 0 moved).

Bench and model
---------------

The bench and model patches were written from the interface specification
by someone other than the RTL's author. The v1.1 bench on the patched RTL
fails in ``+test=basic`` with ``read of 024: response 0, expected 2``, as
review case E4 expects. The patched bench passes all twelve runs (6.6 s), and
the patched model's 98 tests pass. Sign-off's mutant check on T22's build
caught 27 of 30 and 19 of 20 (85 and 70 required). Survivor 0 was new, in the
log's entry decode, and the bench gained the ``drop_owner`` part, which fails
on it (``LOST_LINE 0008810d, expected 0007810d``). The other survivors are
v1.1's (26, 30 and 106 in v1.1's numbering, 27, 31 and 106 here), with their
reasons in ``tb/README.rst``. ``+test=lost_line +seed=5``, which no sign-off
run uses, fails in its gate step because no write lost a word after the gates
closed. That step depends on the seed for its drop and is a known weakness of
the test, mended in commit b5d9648 (``r13_release_1_2.rst``).

Closing run R12
---------------

A clean clone of commit 43664be, with an empty ``build/`` linked to a folder
outside the clone, ran ``make signoff SIGNOFF_FLAGS=--record`` on 8 threads.
It rebuilt v1.1 to GDS and signed it off, ran v1.1's own checks, built the
ECO from v1.1's final layout, signed it off and ran the ECO's own checks. The
v1.1 part gave R11's figures again (80,554 cells, 2,956 hold cells in the
last stage, setup +95.7 ps, hold +11.1 ps), and the ECO build gave T24's
layout.

.. code-block:: text

   SIGNOFF PASS dlt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  frozen       5 of 5 items passed, 644 s
   PASS  equiv        6 of 6 items passed, 666 s
   PASS  slack        36 of 36 items passed, 804 s
   PASS  mutants      2 of 2 items passed, 3841 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: ... power_mw=167.42 period_ns=0.938 setup_slack_ns=0.052011 hold_slack_ns=0.01051 ...
   SIGNOFF PASS dlt-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - v1.1 (R11, R12)
     - ECO (R12)
     - goal or limit
   * - ``cells_moved``
     - 
     - 0
     - 0
   * - ``cells_added``
     - 
     - 756
     - 6,800 (estimate 3,400)
   * - ``cells_removed``
     - 
     - 0 (fillers are not compared)
     - 1,900 (estimate 950)
   * - ``nets_rerouted``
     - 
     - 1,644
     - 3,000 (estimate 1,500)
   * - worst setup, func SS (ps)
     - +95.7
     - +52.0, ``dropped_tag[0]`` of ``g_pair[1]`` to ``SLOT[6]``
     - 0
   * - worst hold, FF (ps)
     - +11.1
     - +10.5, into ``u_bank_15``'s address (typical-only model)
     - 0
   * - latest core register, SS (ps)
     - 331.6
     - 332.0
     - 350 (our margin 335)
   * - core / cfg / cmp skew (ps)
     - 48.1 / 22.3 / 10.5
     - 47.2 / 22.6 / 10.5
     - 80
   * - regional gates against plan (ps)
     - -9.3 to -7.3
     - -8.9 to -7.0
     - within 25 (our window 10)
   * - power at TT (mW)
     - 167.5
     - 167.4
     - 
   * - IR drop VDD / VSS
     - 1.12% / 0.92%
     - 1.12% / 0.92%
     - 2%
   * - mutants, coverage
     - 28/30, 19/20; 98.7% / 98.7%
     - 28/30, 19/20; 99.0% / 98.8%
     - 85% / 70%; 90%
   * - cells placed and routed
     - 80,554
     - 81,310
     - 

The added cells came in under the estimate, because the hold and setup
repair took 179 cells rather than the 100 hold buffers assumed plus fillers,
and sign-off counts no fillers. The nets rerouted came in above it (1,644
against 1,500), and within the goal. The routed ECO layout is in
``eco1_layout_routed.png``.

Not run or not met: the release run of 1.2 (``signoff run
signoff/dlt-eco1.toml --release``) was not made, because it needs R12's
recorded figures committed first and the session ended before another whole
sign-off could run. The floorplan check of the ECO layout leaves out the
keep-out and layer items, which judge a placed DEF's blockages and wires and
fail on any routed DEF, v1.1's included; the ECO adds no cell inside the
keep-out (checked on the DEF once, in T24, not by a script). DRC covers
sign-off's sample of 114 of 567 windows. All macro figures are typical-only
estimates.
