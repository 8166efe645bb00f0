Second clock tree
=================

The tree of run 9 missed both limits because the port net was buffered by repair, the tree builder balanced its gates with buffers ahead of them, and the basis SRAMs hung on far leaves (``clock_tree_first.rst``). Run 11 builds the tree the plan's way on the same placement (run 7, RTL of commit 3d500d5) and is judged at the tree stage, before repair. Figures are at SS unless marked, on placement parasitics with clock wires estimated on M5. The SRAM views are typical only, so every SRAM figure is an estimate.

Measurement
-----------

``scripts/clock_tree.tcl`` was corrected before this run. It read the constraints with ``test_mode`` under case analysis, and OpenSTA then passes no rising edge through the four always-open unit gates, whose enable is constant. Their registers were left out of the register figures, and the SRAM pins were read from launched paths, which some SRAMs do not have under that analysis. The script now leaves the test controls switching, as the flow does, reads every SRAM clock pin's arrival directly, and takes the OCV derates off, which had derated the earliest arrival early and the latest late and added about 10% of the latency to the skew. Run 9's tree read again with the corrected script:

    slow: SRAMs: 19 clock pins from 406.0 to 539.1 ps
    slow: FAIL: insertion_delay 539.1 ps, limit 350 ps (slow)
    slow: FAIL: skew 187.2 ps, limit 80 ps (slow)
    fast: FAIL: insertion_delay 384.5 ps, limit 350 ps (fast)
    fast: FAIL: skew 150.0 ps, limit 80 ps (fast)

Tree
----

``flow/clock_tree.tcl`` builds the trunk before the tree builder runs, and ``flow/clock_balance.tcl`` completes the tree after it:

- Each unit gate is moved to the centre of its registers. Global placement had left the tracker's gate 60 um from its registers, because it weighs a net of thousands of pins lightly.
- The trunk runs from the clock pin north to the gates' mean height and then east to the easternmost gate, with a BUFx16f SLVT at the pin and one about every 70 um (six buffers over 326 um). Each gate is fed from the trunk buffer nearest to it.
- The reset synchronizer, which has no gate, gets a branch buffer of its own on the trunk.
- The tree builder builds trees below the gates only (``-clk_nets``), with clusters of 16 sinks at most 60 um across. Without the list it would buffer the trunk again.
- The buffers that drive other buffers are swapped to SLVT (45 of them). The leaves stay LVT.
- Each branch is delayed to the latest one by a chain of BUFx4 behind its gate, at its tree's root buffer, so that the gate's output stays early for its SRAMs.
- Each gate that clocks SRAMs drives a BUFx12f feeder for them. Each SRAM gets a BUFx8 beside its clock pin, fed from the feeder or from a net of its unit's register tree, through a second buffer where the net's driver is more than 20 um away. The net is chosen from a delay model that is corrected from the timed arrival, up to twice.

Before the delay chains the branches ended between 341.7 ps (ingress) and 443.8 ps (tracker):

    Clock tree: clkbuf_0_u_tracker\/g_correlation\[0\].u_sram.clk  5343 sinks from 385.7 to 443.8 ps
    Clock tree: clkbuf_0_u_ingress\/g_ring\[0\].u_sram.clk  2967 sinks from 283.4 to 341.7 ps
    Clock tree: clkbuf_0_u_config\/gated_clk           749 sinks from 318.0 to 398.9 ps

Result
------

==============================  ===================  ===================
Figure                          Run 9                Run 11
==============================  ===================  ===================
Insertion delay at SS           539.1 ps             448.6 ps
Skew at SS                      187.2 ps             101.5 ps
Insertion delay at FF           384.5 ps             292.0 ps
Skew at FF                      150.0 ps             64.1 ps
SRAM clock pins at SS           406.0 to 539.1 ps    359.8 to 446.1 ps
==============================  ===================  ===================

::

    slow: Registers: earliest 347.1 ps at u_basis_bank/g_sram[0].u_sram.u_ram/clk
    slow: Registers: latest   448.6 ps at u_config/proj_shift[1]$_SDFFE_PP1P_/CLK
    slow: FAIL: insertion_delay 448.6 ps, limit 350 ps (slow)
    slow: FAIL: skew 101.5 ps, limit 80 ps (slow)
    fast: PASS: insertion_delay 292.0 ps, limit 350 ps (fast)
    fast: PASS: skew 64.1 ps, limit 80 ps (fast)

Insertion delay and skew at SS still miss. The tracker's branch, from its gate to the leaves, takes about 190 ps in five to six buffer levels for 5,343 registers, against 170 ps planned, and the trunk delivers the clock to the gates at 160 to 230 ps against 95 ps planned. Each BUFx16f stage of the trunk costs about 35 ps on the M5 estimate. The configuration unit's registers spread 81 ps within their own tree, because they stand all over the core.

Attempts that were not kept
---------------------------

- The trunk ended at the gates' centre and drove six gates in a star over about 250 um of wire. The slew at the tracker's gate was 170 ps, and its clock input came 55 ps after the trunk.
- The gates were held where global placement had left them. The tracker's tree then ended at 474 ps, 30 ps later than with the gates at their registers' centre.
- The delay chains stood in front of the gates. The SRAMs, which hang below the gates, then came 60 to 150 ps after their registers.
- The balancing target was taken again after each round, so that an overshoot raised it. It is now the latest branch before any delay.

What was not checked
--------------------

Run 11 was not taken through repair, routing or the final report. Its figures are on placement parasitics; the routed figures of run 9 will show how far the M5 estimate lies from extraction. Hold was not read.
