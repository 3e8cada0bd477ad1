=============
Design review
=============

The plan was reviewed against the requirements before design work started,
and again after a second look at its hazards (cases 2-1 to 2-3). Every
finding came with a failing case. The table keeps each one with its fix and
the test or run that covers it, followed by the findings of the model checks
and the testbench that changed the design (M1, B1 and B2). Bench runs are
named by their plusarg (see ``tb/README.rst``). Our own checks are
``make model`` (the Murphi models), ``make xcheck`` (the four-state reset
simulation), ``make scan-sim`` (a shift through every chain of the placed
netlist), ``scripts/check_floorplan.py`` and ``scripts/clock_report.py``.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Subchannel b writes a slot two cycles after a, and a's completion sets
       the valid bit while the slot holds b's first words and a's last ones,
       so a read returns a mixed line as valid.
     - high
     - Only the youngest write decoded to a slot may set its bit, a clear
       beats a set, a drop blocks the set, and same-slot writes reach every
       bank in decode order.
     - ``+test=races``: same-slot writes on both subchannels, through a
       map whose subchannel column is zero, and on one subchannel, at every
       offset from 0 to 8 cycles, with and without a drop, with reads in
       every cycle between. ``make model`` (line-valid model).
   * - R2
     - At power-up with DFI idle every regional gate is closed, so the valid
       bits, the queues and the response FIFO's write pointer never see their
       reset, and ``cmp_rsp_valid`` is unknown after release.
     - high
     - The synchronized core reset runs free and is ORed into every regional
       enable, the cfg divide gate is held open while the core logic is in
       reset, and the minimum length counts gated edges.
     - ``make xcheck``, and ``+test=resets`` at the minimum lengths.
   * - R3
     - A core reset alone loses the open rows while the host keeps writing to
       them, and a map rewritten over 28 AXI writes during traffic stores
       lines under a half-new map.
     - high
     - A valid bit per open-row entry, stores disabled at reset, map writes
       refused unless stores are disabled and the pipeline is empty, and
       every valid bit cleared on a store disable or a write without a row.
     - ``+test=resets`` (writes to rows opened before a core reset),
       ``+test=basic`` (map writes refused while storing) and
       ``+test=probe`` (ARM and APPLY refused while storing).
   * - R4
     - After ``rst_core_n`` falls, ``cmp_req_ready`` and ``awready`` stay 1
       for a few edges and accept transfers that are never answered, and a
       core reset between the two beats of a line shifts every later line by
       a beat.
     - high
     - Ready outputs low from the first edge of the reset request, FIFOs
       flushed by whole lines, and every accepted request answered with two
       aborted beats. Amended by case 2-3.
     - ``+test=resets``: resets at random times in mid-traffic with AXI and
       compute accesses in flight and in the first cycle after.
       ``+test=aborts``: core and cmp resets at every point of a line's way
       to the compute side.
   * - R5
     - Free-running command registers at 390 ps and gated data registers at
       320 ps put the DFI port registers 58 ps from their mean, outside
       sign-off's port-register limit, although the 80 ps domain skew is
       met.
     - high
     - Port registers within 20 ps of their mean at SS and FF, and the
       command registers clocked through an always-enabled gate of the
       regional gate's cell at the ingress gate site.
     - ``scripts/clock_report.py`` (spread per interface) and sign-off's
       ``clocks`` check.
   * - R6
     - With a's burst one cycle ahead of b's, a carries chunk 1 while b
       carries chunk 0, and one lane-table index for both permutes one of
       them wrongly.
     - medium
     - Each subchannel's output lanes are indexed by its own chunk.
     - ``+test=basic``: bursts on both subchannels at every relative offset
       and phase, with a lane table and burst order that are not the
       identity.
   * - R7
     - On an 8-channel host with a 4 KB interleave PA[14:12] is constant on
       the DIMM, so slots taken from PA[14:6] use 64 of 512 values.
     - medium
     - Nine slot-bit selectors in the map, proposed by the probe and used by
       writes and reads alike.
     - ``+test=probe`` on the channel-interleaved map.
   * - R8
     - A 2Rx4 16 Gb RDIMM needs seven column bits, and larger devices need
       R16 and R17, so with six column bits two lines unswizzle to one
       address and no map is found.
     - medium
     - 32 coordinate bits (R0 to R17, C4 to C10), U of 32 x 33, PA[37:6].
     - ``+test=probe`` on the map that uses R17 and C10.
   * - R9
     - The host computes the check bits, so a board swap of two check pins
       in one nibble cannot be learned from the data, and every check byte
       reaches compute with bits swapped.
     - medium
     - The check nibbles' table is written over AXI from board data, and the
       probe never writes it.
     - ``+test=basic``: check nibbles swizzled on subchannel b with their
       table written over AXI, checked at the compute port.
   * - R10
     - The host zeroes a line with a Write Pattern command, which has no
       data burst, and the old line still reads as valid.
     - medium
     - WRP and WRPA are decoded and clear their line's valid bit.
     - ``+test=basic``: WR then WRP to one line, then a read that returns
       not valid. ``+test=inflight``: WRP between a write's decode and its
       last SRAM write.
   * - R11
     - At FF the macros need 50 ps of hold against about 27 ps that a scan
       flop leaves, and closing it by clock skew spends half of the 80 ps
       budget, or else about 3,500 hold buffers that no budget carried.
     - medium
     - Macro clock pins planned about 40 ps early, reported beside the
       register skew, and the hold buffers counted in the cell budget.
     - ``scripts/clock_report.py`` (macro offsets), sign-off's ``slack``
       check at FF, and the placed cell count in ``runs/``.
   * - R12
     - Placement adds 15% or more, so a 50,000-cell synthesis lands near
       58,000 placed, and one depth step is only about 2,900 cells.
     - medium
     - ``WQ_DEPTH`` is chosen on placed counts at full size. Every depth
       came out above the plan, and depth 1 is nearest, so the block is
       built with ``WQ_DEPTH`` = 1.
     - Runs P1 to P3 in ``runs/`` (71,452 placed at depth 2, 66,711 at
       depth 1), and sign-off's ``size`` check.
   * - R13
     - Taken from the divide gate's output, ``clk_cfg`` reaches its pin at
       about 100 ps while the AXI registers sit near 420 ps, so a manager on
       the forwarded edge breaks hold by about 290 ps.
     - medium
     - ``clk_cfg`` is taken from a cfg leaf whose pin arrival matches the
       AXI registers' mean within 30 ps at SS and FF.
     - ``scripts/clock_report.py`` at both corners, and sign-off's
       ``slack`` check on the AXI ports.
   * - R14
     - The macros alone draw 88 mW over 0.047 mm2 and the chip's grid can
       drop 1% by itself, so a block that uses the whole 2% breaks the total
       at integration.
     - low
     - A design target of 1% with the limit kept at 2%, and the measured
       figure given in the integration notes.
     - Sign-off's ``ir`` check, recorded in ``runs/``.
   * - 2-1
     - A write in flight sets its valid bit again after a WRP or a store
       disable cleared it, so a line that the host zeroed or that stores
       gave up reads as valid.
     - high
     - Every clear (WRP, WRPA, store disable, a write without a row)
       cancels the right of all earlier-decoded writes to the affected slots
       to set their bits.
     - ``+test=inflight``: WRP and store disable between a write's decode
       and its last SRAM write at ``WR_LAT`` 63. ``make model`` (line-valid
       model).
   * - 2-2
     - A read held between its lookup and its second beat, while the line
       is rewritten, returns old words in beat 0 and new words in beat 1
       with status valid.
     - high
     - Both response FIFO entries are reserved before the lookup, any clear
       of the slot from the lookup to the last SRAM read makes the status
       not valid, and both beats go to the cmp side together with one
       status.
     - ``+test=overflow``: reads held in a nearly full response FIFO while
       their line is rewritten. ``make model`` (line-valid model).
   * - 2-3
     - An asynchronously asserted core reset drops ``cmp_req_ready`` at
       once, so the cluster 625 ps away can count a request as accepted that
       the block never recorded, and flops sample the reset in different
       cycles.
     - high
     - Reset assertion synchronized in each domain, ``cmp_req_ready``
       lowered from a flop, and the core logic reset six cycles after the
       request, so the cmp side has stopped first. The delay is part of the
       minimum reset length.
     - ``+test=resets`` and ``+test=aborts`` (every accepted request
       answered), sign-off's ``crossings`` check, and ``make xcheck``.
   * - Change
     - The plan asserted each reset asynchronously and released it through
       a synchronizer. Case 2-3 showed the failure above.
     - high
     - Assertion and release both go through the two-stage synchronizer of
       each domain, with the core delay, now six cycles. The minimum
       lengths are 16 core cycles and 8 cmp cycles.
     - ``+test=resets`` at those lengths, alone and together, and
       ``make xcheck``.
   * - M1
     - The bank-queue model check found a check-bank write starved at
       depths 2 and 3. A queue with one entry still allowed claims, so a
       stream of reads to one half held the check entry for as long as the
       stream lasted, and the line read not valid although nothing was
       dropped.
     - high
     - Read claims are refused while a queue's oldest write has waited 8
       core cycles. The read-after-write bound is 20 core cycles after the
       line's last data beat, which covers the worst wait of every depth.
     - ``make model`` (bank-queue model, with the limit shown to bite) and
       ``+test=overflow``.
   * - B1
     - Check bytes 0 to 3 and 8 to 11 were lost in the check-byte gathering,
       where one tool's front end read a computed part-select differently
       from the simulator.
     - high
     - The gathering uses fixed slices instead of a computed part-select.
     - Every bench run, because the scoreboard compares the check bytes of
       every valid line.
   * - B2
     - After a core reset, a line that the cmp side had begun but not yet
       shown completed with its real status, although the compute cluster
       had seen none of it.
     - medium
     - A flush aborts the line in progress unless its beat 0 is already on
       the port.
     - ``+test=aborts``.
