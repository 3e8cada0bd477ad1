First placements at full size (P1 to P3)
========================================

P2 and P3 are ``make ci-flow`` with three threads, from synthesis through
placement at both corners, equivalence, the floorplan check and the early
sign-off run, on the frozen-for-now outline of 263.412 x 203.58 um (core
259.1 x 199.3 um, 1.300:1, 50.8% utilization at the floorplan).

Size and WQ_DEPTH
-----------------

The flow's bring-up run P1 at ``WQ_DEPTH`` 2 gave 62,819 synthesized and 71,452
placed cells, a growth of 13.7% in placement (scan flops, hold and slew
buffers, repair). At ``WQ_DEPTH`` 1, P2 gave 57,896 and 65,907 (13.8%). A third
entry per queue would add about 2,700 more. Every depth lies above the planned
50,000 placed cells, and depth 1 comes nearest, so the block is built with
``WQ_DEPTH`` = 1. The plan's 43,000 synthesized cells were low mainly in the
bank scheduler (16,000 at depth 1 against 8,500: each shared queue holds a
128-bit entry), the two ingress units with their open-row tables (about 15,000
against 8,500) and the crossbar (9,600 against 8,000).

P2: three paths short
---------------------

P2 placed with SS setup WNS -45.1 ps and TNS -172.3 ps, inside the 5% bar
(-47 ps) but with three distinct causes::

    u_map_control.cfg_rdata[26]/D              -45.11   cfg_addr -> table read mux -> OR -> rdata
    u_banks.read_out_words[120]/D              -19.15   read_sram_group[0], 384 loads through 6 buffers
    u_read.u_compute_port.aborts[5]/D          -13.47   cmp_rsp_ready (625 ps outside) -> 7-bit adder

The fixes were in the RTL: the map control registers the tables' OR-ed read
data and the pipeline's busy flag before use (a register read takes one core
cycle more, and a map write refusal uses BUSY as it read one cycle earlier);
the bank read mux takes a one-hot select held once per word lane; the compute
port forms ``pending + 1`` and ``pending - 1`` from flops so the late port
inputs only select.

P3
--

P3 met setup at SS with +15.4 ps (TNS 0) and at FF with +330.6 ps. Hold reads
-8.0 ps at SS and -13.2 ps at FF before the clock tree (the ``clk_cfg`` pin and
SRAM inputs); hold is repaired after the tree. Equivalence of the placed netlist
against the RTL passed with ``scan_en`` held at 0. The floorplan check passed,
with 16 chains (15 of 1,022 to 1,023 flops on ``clk_core``, one of 544 on
``clk_cmp``). The early sign-off run ended SIGNOFF PARTIAL with lock, placement
(taps), sdc, constrained and exceptions passing.

P1 met setup by +0.2 ps only after its gate sites were moved; the run before
it missed by 19.7 ps on the reset register that drove ``axi_*ready`` through
logic, against the forwarded clock with 750 ps outside (132 ps left). The
ready outputs now leave a cfg register.

Not checked in these runs: the clock tree, routing, parasitics, and every
sign-off check after placement.
