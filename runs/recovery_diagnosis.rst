Where the buffers and the power of release 1.1 come from
=========================================================

The ``dlt`` block of release 1.1 holds 80,554 placed standard cells
(12,294.8 um2) and 23 SRAM and register-file macros, and signs off with
+11.1 ps of hold at FF, +95.7 ps of setup at SS and 167.5 mW on the workload.
13,715 of its cells are hold buffers and 6,006 are timing-repair buffers.
This record counts where they come from and where the power goes, so that
the area and power recovery job can choose what to try first.

Every figure comes from run R13's rebuild of release 1.1, a clean clone of
commit dc73d22 whose release 1.1 stages are byte-identical to those of run
R11. Nothing was built or signed off again. We read R13's stage DEFs, final
netlist, flow logs and sign-off output, and timed the final layout in the
flow's timer with sign-off's own parasitics and libraries, one mode and one
corner a session.

How the tables were made
------------------------

``scripts/hold_census.tcl`` reads the final database, sign-off's SPEF of the
corner and sign-off's library list of that mode and corner, then the mode's
constraints with ``scan_en`` held as sign-off holds it. It writes, for every
hold, timing-repair and port buffer, the slack through its output and its
own delay, and at the min side the worst path to every end within a slack
limit, with its clock terms and the hold buffers it passes. It ran in seven
sessions (func and shift, at FF, TT and SS for hold, and func at SS for
setup), each like this one, on 4 threads:

.. code-block:: text

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$WORK/orfs \
     SYNTH_NETLIST_FILES=$BUILD/final/dlt.v NUM_CORES=4 run \
     RUN_SCRIPT=$PWD/scripts/hold_census.tcl RUN_LOG_NAME_STEM=census_func_fast CORNERS=fast \
     DLT_MODE=func DLT_SIDE=min DLT_SLACK_LIMIT=70 DLT_LAYOUT=$BUILD/final/dlt.odb \
     DLT_SPEF=$SIGNOFF/parasitics/FF.spef DLT_PROJECT=$PWD \
     DLT_LIBERTY="<the library list of $SIGNOFF/timing/func/FF/sta.tcl>" DLT_CENSUS=$WORK/census/func_FF

The setup session takes ``CORNERS=slow DLT_SIDE=max`` and writes
``func_SS_setup``. The limit was 70 ps at FF and 40 ps at TT and SS, where
only the buffer tables are used. These sessions agree with sign-off on hold
to within 0.05 ps (+11.13 ps at FF, +18.45 ps at TT, +26.78 ps at SS). At
SS the flow's timer puts the worst setup path (``out_slot[0]`` to
``busy[15]``) at +90.0 ps, 5.7 ps under sign-off's +95.7 ps, mostly because
one AO33x2 arc on it reads 4.9 ps slower. The setup figures below are
that much on the safe side.

The tables then come from three scripts:

.. code-block:: text

   python3 scripts/hold_census.py --build $BUILD --logs $BUILD/orfs/logs/asap7/dlt/base \
     --census $WORK/census --pre-repair $WORK/pre_repair/hold_both_fast.tsv \
     $WORK/pre_repair/hold_one_fast.tsv --out $WORK/hold_buffers.tsv
   python3 scripts/repair_buffers.py --build $BUILD --census $WORK/census --out $WORK/repair_buffers.tsv
   python3 scripts/power_groups.py --power $SIGNOFF/power/instances.tsv --limits signoff/dlt.limits.toml \
     --lef "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef" \
     "$FLOW_HOME/platforms/asap7/lef/fake*.lef" \
     --split $WORK/hold_buffers.tsv removable_0+class --split $WORK/repair_buffers.tsv step

``scripts/layout_netlist.py`` holds the netlist and DEF readers that the
three share. ``scripts/cell_growth.py --build $BUILD`` gave the cells added
per stage.

Hold buffers by session
-----------------------

Each stage numbers its new hold buffers upward, so the buffers that a stage
added are shared out among its sessions by the counts in their logs
(``Inserted N hold buffers``). The tree stage's buffers are ``hold15453`` to
``hold24459``. The first 8,190 belong to its func repair and the last 817
to the shift repair at FF. The shift session's worst end, ``cmp_rsp_data[61]``,
is driven through ``hold23686`` and ``hold23687``, which agrees with that split.

.. list-table::
   :header-rows: 1

   * - Session
     - Constraints seen
     - Aim (ps)
     - Ends under the aim, worst before
     - Hold buffers
   * - Tree stage (``4_1_cts``)
     - func, ``scan_en`` free, SS and FF loaded, placement estimates
     - 10
     - 4,449, -42.5 ps
     - 8,190
   * - Tree stage, shift at SS
     - shift, SS
     - 10
     - none
     - 0
   * - Tree stage, shift at FF
     - shift, FF
     - 10
     - 283, -1.3 ps
     - 817
   * - Global routes (``5_1_grt``)
     - func, ``scan_en`` free, SS and FF loaded, global-route parasitics
     - 10
     - 1,305, -19.8 ps
     - 1,752
   * - Routed ECO, func at FF
     - func as sign-off, extracted
     - 14
     - 2,884, +2.3 ps, none missed
     - 2,956 (2,935 and 21 in two rounds)
   * - Routed ECO, shift at FF, func and shift at SS
     - as sign-off
     - 14
     - none (worst 14.0, 25.3, 25.3 ps)
     - 0
   * - All
     -
     -
     -
     - 13,715

The routed ECO's 2,956 is the sum of both rounds, not 2,956 plus 21. The
ECO found no end under 0 ps, so every buffer it added is there for its
14 ps aim.

Hold buffers by end
-------------------

Each buffer is put in the class of the worst path through it at FF over
both sign-off modes. Chain links go from one scan flop's QN to the next
one's SI. A branch is a local clock gate or one of its ``_copy_N`` clones,
or no local gate at all, and a region is one of the six regional gates
``u_clock_control.u_gate_{cmd,ingress,xbar,banks,read,cfg}``.

.. list-table::
   :header-rows: 1

   * - End class
     - Tree func
     - Tree shift
     - Global routes
     - ECO
     - All
   * - SRAM inputs
     - 3,140
     - 275
     - 40
     - 80
     - 3,535
   * - Port registers (from an input port, or to an output port)
     - 1,594
     - 518
     - 552
     - 5
     - 2,669
   * - Synchronizers
     - 12
     - 0
     - 3
     - 4
     - 19
   * - Scan links, one branch
     - 111
     - 0
     - 64
     - 107
     - 282
   * - Scan links, across branches of one region
     - 1,939
     - 2
     - 454
     - 2,553
     - 4,948
   * - Scan links, across regions
     - 1,132
     - 5
     - 262
     - 0
     - 1,399
   * - D, one branch
     - 1
     - 0
     - 9
     - 0
     - 10
   * - D, across branches
     - 122
     - 4
     - 276
     - 204
     - 606
   * - D, across regions
     - 133
     - 13
     - 75
     - 3
     - 224
   * - On ``scan_en`` nets (no check at sign-off)
     - 3
     - 0
     - 11
     - 0
     - 14
   * - On no path within 70 ps
     - 3
     - 0
     - 6
     - 0
     - 9

No buffer's worst path is a shift-mode path between the core and cmp
trees under the one test clock. The shift constraints take the D paths of
the crossings out of hold, and the one chain of cmp flops (chain 15) links
only cmp flops. The SI pins keep their hold check in func mode with
``scan_en`` at 0, so sign-off times the chain links in both modes.

What each class fights
----------------------

Medians at FF over the ends that own buffers, in ps. The skew is the
capture clock (late) less the launch clock (early) less the reconvergence
credit, and the need is skew plus library hold plus the 8 ps uncertainty,
the data delay that the end needs after the launch clock.

.. list-table::
   :header-rows: 1

   * - End class
     - Ends
     - Launch
     - Capture
     - Credit
     - Skew
     - Hold
     - Need
     - Slack now
   * - SRAM inputs
     - 1,405
     - 176.5
     - 200.9
     - 13.6
     - 9.3
     - 50.0
     - 67.3
     - 23.8
   * - Port registers
     - 830
     - 182.7
     - 209.6
     - 0.0
     - 35.9
     - 4.8
     - 48.1
     - 31.9
   * - Synchronizers
     - 14
     - 170.7
     - 199.3
     - 15.8
     - 9.0
     - 5.3
     - 22.4
     - 24.1
   * - Scan links, one branch
     - 275
     - 182.2
     - 214.3
     - 20.4
     - 9.2
     - 6.8
     - 23.9
     - 26.6
   * - Scan links, across branches
     - 4,832
     - 180.9
     - 213.0
     - 26.1
     - 5.5
     - 5.8
     - 19.4
     - 24.8
   * - Scan links, across regions
     - 585
     - 178.7
     - 211.9
     - 2.5
     - 31.8
     - 5.9
     - 45.8
     - 26.4
   * - D, one branch
     - 10
     - 173.2
     - 204.4
     - 15.9
     - 11.6
     - 6.8
     - 26.3
     - 29.0
   * - D, across branches
     - 550
     - 181.4
     - 215.2
     - 19.8
     - 12.2
     - 5.6
     - 25.8
     - 24.1
   * - D, across regions
     - 155
     - 162.4
     - 209.2
     - 2.5
     - 42.6
     - 5.4
     - 55.7
     - 29.3

The SRAM inputs fight the macros' own 50 ps hold, which their typical-only
models give at every corner. The tree puts the bank and check macro clocks
33.6 ps before the core register mean at SS (287.3 against 320.9 ps), but
at FF only 7.1 ps before it (187.4 against 194.5 ps), so the early macro
clock that was meant to cover the hold is mostly gone where the hold is
checked. The worst buffered end of the class:

.. code-block:: text

   176.2 ^ u_banks.g_half[1].g_pair[3].u_queue.port_data[21]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    24.9  255.8 ^ hold26011/Y (BUFx2_ASAP7_75t_R)
     2.4  198.2 ^ u_bank_14.u_ram/clk (fakeram_256x64)
   -13.6  192.7   clock reconvergence pessimism
    50.0  242.7   library hold time
          13.7   slack (MET)

Paths across regions fight the trunk. Their reconvergence credit is only
2.5 ps, because launch and capture part at the root, and the crossbar
registers are held 30 ps early of the core mean on purpose (the clock
margin work before R11). A crossbar word into the banks:

.. code-block:: text

    4.6  162.1 ^ u_crossbar.xb_check_b[25]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    18.2  212.7 ^ hold18399/Y (BUFx4_ASAP7_75t_R)
     0.2  205.0 ^ u_banks.check_gather_b[25]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     2.6  213.1   library hold time
          16.7   slack (MET)

Port registers fight input and output delays of 0 ps min at the reference
register's clock, which sits at the core mean, while the capture register
is timed late (median skew 35.9 ps). Their worst ends are the scan inputs in
shift mode, for example ``scan_in[5]`` to ``u_banks.u_tracker.superseded[15]``
at +16.3 ps through two buffers. Of the 2,669 port buffers, 2,017 are on DFI
inputs (1,045 on DFI B, 972 on DFI A), 531 on the compute port, 89 on AXI
and 32 on the scan inputs. 1,274 of them, 1,034 on DFI B alone, sit on paths
that now have 44 to 56 ps of slack. An example is ``dfi_b_wrdata[100]``
into ``u_ingress_b.u_bursts.capture_data[100]``, which has seven buffers and
+49.7 ps, while its twin on the A side has five and +25.8 ps. The tree stage
and the global-route repair both saw these ends under 10 ps. The reference
register that the tree stage wrote into its constraints arrives within 1 ps
of sign-off's own at FF, so the port budgets are not the cause. More likely
the parasitic estimates of those two stages on the long DFI B wires are,
but this was not checked.

Scan links within a region fight little skew (5 to 9 ps). They need
buffers because a link from QN to the next SI has almost no logic, often a
single wire (median need 19 to 24 ps). The worst scan link has +12.4 ps
(``entry_data[0][20]`` to ``entry_data[0][24]`` in ``g_pair[0]``).

Before the tree stage's repair
------------------------------

The tree stage's repair saw ends that sign-off never times. The two tables of every end under 10 ps at
FF on the tree stage's database just before its repair were read by
``hold_census.py --pre-repair``. They were written outside the project's
scripts, by the tree script run up to its repair, once with both corners
loaded as the flow loads them and once with the fast corner alone.

.. list-table::
   :header-rows: 1

   * - End class
     - Ends under 10 ps
     - Missed
     - ps short of 10 ps
   * - Scan links, across branches
     - 1,911
     - 106
     - 7,995
   * - SRAM inputs
     - 1,178
     - 889
     - 26,031
   * - ``scan_en`` to SE pins of scan flops (no check at sign-off)
     - 686
     - 260
     - 6,233
   * - Port registers
     - 531
     - 527
     - 16,902
   * - Scan links, across regions
     - 528
     - 397
     - 10,818
   * - Scan links, one branch
     - 105
     - 7
     - 428
   * - D, across branches and regions
     - 167
     - 33
     - 899
   * - Synchronizers
     - 7
     - 3
     - 100
   * - All
     - 5,113
     - 2,222
     - 69,405

With the fast corner alone the same 5,113 ends come out. Only 403 ends fed
from ports move, each by 0.49 ps, for 198 ps more in all (69,603 ps) and one
more miss. Loading both corners costs no measurable hold repair at the tree
stage. The 686 SE ends are the SE pins of scan flops driven from the
``scan_en`` port, not clock gate pins. They exist only because the flow
leaves ``scan_en`` free, and in the final layout only 14 hold buffers sit on
``scan_en`` nets, so they cost little.

Buffers kept only for the aim
-----------------------------

For every hold buffer we took the slack through its output and its own
delay at FF, TT and SS, each the worst of the two modes. The buffers of
each tree (a chain of hold buffers, with its branches) were then taken
away one at a time, the smallest delay first, as long as every path through
every buffer of the tree kept at least the given slack at all three
corners. This is an estimate. The driver's added load, slew changes at
the ends, and paths that pass two separate hold trees (488 of the 16,330
buffered worst paths) are left out of it.

.. list-table::
   :header-rows: 1

   * - Session
     - Buffers
     - Can go, slack kept >= 0 ps
     - Can go, >= 3 ps
   * - Tree stage, func
     - 8,190
     - 5,084
     - 4,404
   * - Tree stage, shift at FF
     - 817
     - 650
     - 610
   * - Global routes
     - 1,752
     - 1,418
     - 1,396
   * - Routed ECO
     - 2,956
     - 2,909
     - 2,903
   * - All
     - 13,715
     - 10,061 (766.5 um2, 0.447 mW)
     - 9,313

``scripts/hold_removal_check.tcl`` tried the list on the final layout. It
moves the loads of each listed buffer onto the buffer's input net, then
reads sign-off's SPEF and times hold at FF in one mode. A merged net keeps
only the extraction of its input part, so its wire past the old buffer is
lost and its min delay comes out short, which puts hold on the safe side.
It ran like the census sessions, with ``RUN_SCRIPT=$PWD/scripts/hold_removal_check.tcl
DLT_MODE=func DLT_REMOVE=<list>`` and the same layout, SPEF and libraries.

.. list-table::
   :header-rows: 1

   * - Taken out
     - func at FF
     - shift at FF
   * - The ECO's 2,909
     - -11.7 ps, 5 ends under 0 ps
     - -11.7 ps, 5 ends under 0 ps
   * - All 10,061 (211 that drive a port stay)
     - -27.6 ps, 175 ends under 0 ps
     - -29.5 ps, 179 ends under 0 ps

The five ends of the ECO's list are SRAM data pins (``u_bank_5.u_ram/wd_in[0]``
at -11.7 ps). With all of the list out, the ends under 0 ps are crossbar
words into ``u_banks.check_gather_a`` and ``check_gather_b`` (45),
DFI B inputs into ``u_ingress_b`` and ``u_cmd_capture_b`` (39), SRAM data
pins (85) and six others, where chains of buffers stand along long wires and the
lost wire weighs most. The true count lies between the estimate and this
check, so those classes need timing after extraction before their buffers
are counted as spare.

FF binds for every buffer. With TT and SS added, not one count changes. By
class, at 0 ps: SRAM inputs 1,768 of 3,535, port registers 1,553 of 2,669,
scan links 5,923 of 6,629, D paths 782 of 840. The buffers that sign-off
needs (3,654, 320.7 um2, 0.252 mW) are mainly the SRAM inputs (1,767),
port registers (1,116) and scan links across regions (569).

The buffers through which sign-off finds 19.6 ps of slack at the 10th
percentile and 25.6 ps at the median are 14.1 ps (BUFx2) and 16.4 ps
(BUFx4) cells. The repair aimed at 10 ps on placement estimates and on
global routes and at 14 ps on the extracted layout, and the ends gained
slack from one estimate to the next. For the ECO the record is plain. Its
2,884 ends all met hold before it ran (worst +2.3 ps), and by the estimate
80% of its buffers leave 10.1 to 13.0 ps at sign-off when taken away.

Timing-repair buffers
---------------------

.. list-table::
   :header-rows: 1

   * - Step (log)
     - Reason
     - Added
     - In the final layout
   * - Timing-driven global placement (``3_3``, GPL-0107, +280.5 and +227.1 um2)
     - design repair: slew, capacitance, wire length (no fanout limit is set)
     - 6,121
     - 5,032
   * - Design repair after placement (``3_4``)
     - slew (54 nets found), 216 buffers in 203 nets
     - 216
     - 150
   * - Port buffering (``3_3``)
     - one buffer at each port
     - 851
     - 851
   * - Tree stage repair (``4_1_cts``)
     - setup: 224 ends, worst -119.4 ps at ``clockgate$_1793_copy_2/ENA``
     - 831 (1,191 removed, 16,894 resized, 457 cones rebuilt into 667 cells)
     - 819
   * - Global-route repair (``5_1_grt``)
     - setup: resizing only (1,701 cells), worst +1.9 ps before
     - 0
     - 0

The placement log gives no split of its design repair by reason, so the
buffers are classed by the net that they split, traced back to the driver
past the repair buffers. A long net spans over 100 um without crossing
the band, and a net across the band has pins below and above the macro
band (y 68.6 to 153.1 um).

.. list-table::
   :header-rows: 1

   * - Net class
     - Placement
     - Tree stage setup
     - Placement buffers with SS setup slack over their delay
   * - Across the macro band
     - 702
     - 64
     - 701
   * - Long, one side of the band
     - 1,950
     - 242
     - 1,934
   * - High fanout logic (enables, selects, over 32 pins)
     - 984
     - 120
     - 983
   * - Clock gate enable trees
     - 86
     - 44
     - 86
   * - ``scan_en`` trees
     - 6
     - 54
     - 6
   * - Port nets
     - 1
     - 0
     - 1
   * - Other
     - 1,453
     - 295
     - 1,441
   * - All
     - 5,182
     - 819
     - 5,152

The placement counts here include the 150 slew buffers of ``3_4``. 5,152 of
those 5,182 buffers (5,020 with slack of twice their delay) sit on paths
whose func setup slack at SS is larger than their own delay, with hold at FF
still met without them. Their setup slack is 157 ps at the 10th percentile
and 283 ps at the median, so setup needs almost none of them. They were put
in for slews and loads on nets of median 24 pins spanning 103 um. Only 284
of them split a net of at most 8 pins within 60 um, where the driver could
plausibly take the load back. Whether the rest can go depends on slew and
capacitance limits, which this count does not judge.

Power and area by group
-----------------------

From sign-off's per-instance power on the workload (TT, func,
``test=workload,seed=12``) and the cells' LEF sizes. Sign-off adds
88.0 mW for the macros that ``signoff/dlt.limits.toml`` states (16 x 4.0,
2 x 7.0, 5 x 2.0 mW) to the 79.51 mW of the instance table.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Area (um2)
     - Power (mW)
   * - Macros, stated in the limits
     - 23
     -
     - 88.00
   * - Macros, from their Liberty models
     -
     - 15,215.2
     - 61.35
   * - Registers
     - 15,885
     - 5,791.2
     - 6.45
   * - Clock tree and clock gates
     - 2,575
     - 705.4
     - 6.15
   * - Timing-repair buffers
     - 6,006
     - 452.1
     - 2.48
   * - Combinational logic
     - 40,323
     - 4,072.9
     - 2.28
   * - Hold buffers
     - 13,715
     - 1,087.2
     - 0.70
   * - Port buffers
     - 851
     - 66.8
     - 0.07
   * - Scan chain and ``scan_en`` buffers
     - 1,199
     - 119.3
     - 0.02
   * - All
     - 80,577
     - 27,510.0
     - 167.51

The standard cells draw 18.15 mW of the 167.5 mW. The hold buffers are
8.8% of the cell area but draw 0.70 mW, because most of them sit on scan
links, which stay quiet in func mode. The port register buffers (0.300 mW)
and the SRAM input buffers (0.192 mW) draw the most of them. The
placement-stage repair buffers draw 2.22 mW.

Largest causes
--------------

.. list-table::
   :header-rows: 1

   * - Cause
     - Buffers
     - Cell area (um2)
     - Power (mW)
   * - Hold buffers that sign-off does not need (estimate, slack kept >= 0 ps at FF, TT, SS; the ECO's 2,909 of them checked)
     - 10,061
     - 766.5
     - 0.447
   * - Placement-stage design-repair buffers on paths that meet setup without them
     - 5,152 of 5,182
     - 399.0 (all 5,182)
     - 2.219 (all 5,182)
   * - Hold buffers that sign-off needs: SRAM inputs, port registers, scan links across regions
     - 3,452 of 3,654
     - 301.6
     - 0.245
   * - Clock tree and clock gates (no buffers in the sense above)
     - 2,575 cells
     - 705.4
     - 6.15

The macros' 149.35 mW is 89% of the block's power and does not change with
the standard cells.

What failed or went unchecked
-----------------------------

- No layout with buffers taken out was routed or extracted. The removal
  figures are estimates from the slack through each buffer and its own
  delay, and the check with the loads moved loses the wire past each
  buffer. Neither is a sign-off figure.
- The reasons for the placement-stage design repair (slew, capacitance or
  wire length, buffer by buffer) are not in its log and were not counted.
  Slews and capacitances after taking a buffer away were not estimated.
- The split of the tree stage's hold buffers between its func and shift
  sessions rests on the stage numbering its buffers in session order,
  checked on one end only.
- The pre-repair tables were not remade from the repository's scripts.
- The flow's timer reads SS setup 5.7 ps under sign-off on the worst path.
  Hold matches sign-off to 0.02 ps at FF.
- Which corner drove each buffer of the two sessions that loaded both
  corners was not read from their logs. FF binds for every buffer on the
  final layout.
- A first count by the chain's last pin (6,770 buffer ends at SI, 3,211 at
  D, few at SRAM pins) follows only buffers and inverters. It misses the
  3,052 hold buffers that drive an inverter in front of an SRAM data pin,
  which is why it found so few SRAM ends. A first class of "clock gate SE
  pins" was the SE pins of scan flops.

Estimates before the trials
---------------------------

These estimates come from the first look at the tree stage's hold ends (the
pre-repair tables above, R13's placement at FF) and from the stage logs.
The first four were written before trial T25, the last two before T29 and
T30. The trials and what each fix saved are in the record of the release
1.3 trials.

.. list-table::
   :header-rows: 1

   * - Fix
     - Estimate
     - From
   * - Free the hold cells HB1xp67 to HB4xp67 for hold repair alone
     - about a third of the hold cells for the same delay, hold area down by
       about 45%
     - 40 ps at FF for HB4xp67 in a BUFx4's area, against 15 ps for a BUFx2
   * - Aim 4 ps over the constraints before routing, not 10 ps
     - 2,494 scan-in ends under the aim fall to about 900, and the deficit of
       all ends from 5,800 to about 3,900 BUFx2-equivalents at the tree
       stage
     - the pre-repair ends at aims of 10, 5 and 3 ps
   * - Aim 11 ps after routing, not 14 ps
     - the routed repair's 2,956 buffers, all for the aim, fall to a few
       hundred
     - the ECO's report: none of its 2,884 ends missed hold
   * - Timing-driven placement without its repair
     - up to 6,113 buffers of the placement stage, less what the repair
       behind the tree adds
     - placement log; routed setup +95.7 ps
   * - Chains that take a local gate's flops in a row
     - most of the 1,943 scan-in ends under the aim that link flops of two
       different local gates; links within one gate were never under it
     - clock nets of the pre-repair scan-in ends
   * - Hold repaired after routing only, setup still on the global routes
     - most of the global-route repair's 1,752 hold buffers
     - the routed repair finds its ends on extracted wires
