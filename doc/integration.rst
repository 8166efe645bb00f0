Integration of the fronthaul compressor slice
=============================================

``fhc_slice`` is one flat ASAP7 block with 19 SRAMs and one clock. It takes its input stream on the west edge and drives its output stream from the east edge, and the chip places eight of them in a row. The die is 288.576 um x 207.360 um, with the core inset by 2.16 um on every side. What the ports carry is specified in the interface page ("Interface of the fronthaul compressor slice").

The slice is delivered in two revisions built from the same RTL and constraints. Each figure below names the run that made it, and the run records under ``runs/`` describe those runs.

=========  ========  =======  ========================================================  ==============
Revision   Clock     Run      Final database                                            State
=========  ========  =======  ========================================================  ==============
Base       0.980 ns  run 20   ``build/flow/results/asap7/fhc_slice/base/6_final.odb``    SIGNOFF PASS
ECO        0.943 ns  run 21   ``build/flow/results/asap7/fhc_slice/eco/6_final.odb``     SIGNOFF PASS
=========  ========  =======  ========================================================  ==============

Both revisions give SIGNOFF PASS in run 22, and every project script passes on both, but not yet in one ``make signoff`` run, so the design is not signed off by the specification's definition. Release 1.0 holds older databases of both revisions, from runs 17 and 19, which predate the repair of the ingress and of the constraints. The open items are listed at the end of this page.

Pins
----

Every signal pin sits on the die boundary and is 0.024 um wide and 0.192 um deep. The pins are placed by ``flow/pins.tcl`` and listed below from the south end of an edge to the north, or from the west end to the east, as read from run 14's final database. ``flow/pins.tcl`` has not changed since, and the floorplan check of run 20 finds every pin on its side. No signal pin lies on the north edge.

=======  =====  ============================================================================  =====================  ==========
Edge     Layer  Pins, in order                                                                Position (um)          Pitch (um)
=======  =====  ============================================================================  =====================  ==========
West     M4     ``rst_n``                                                                     y 4.140
West     M4     ``slot_start``, ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tready``,        y 8.172 to 107.628     0.384
                ``s_axis_tdata[0]`` to ``s_axis_tdata[255]``
East     M4     ``m_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast``,                        y 52.956 to 84.636     0.480
                ``m_axis_tdata[0]`` to ``m_axis_tdata[63]``
South    M5     ``clk``                                                                       x 3.180
South    M5     ``scan_en``, ``test_mode``, then ``scan_in[i]`` and ``scan_out[i]`` in pairs   x 6.156 to 39.180      about 1.0
                for i = 0 to 15
=======  =====  ============================================================================  =====================  ==========

The west pins stop below the north row of SRAMs and the east pins start above the egress buffer, so every pin faces standard-cell area. The supply pins are the M9 straps described under Supplies.

Clock
-----

``clk`` enters at the southwest corner, where the chip's clock spine ends. It drives one SLVT buffer (``clkbuf_trunk_0``, BUFx16f) beside the pin, and a trunk of three more such buffers runs north and then east across the core at y = 78 um, on M6 and M7 (runs 16, 17 and 20). Each unit clock gate hangs on the trunk net that passes nearest, and every register and SRAM sits one gate level below it. In scan shift the same pin carries the scan clock.

You must balance the slice against its neighbours with the insertion delay below. It is the latest arrival at any register or SRAM clock pin, measured from ``clk`` by ``scripts/clock_tree.tcl`` on the final database with its extracted parasitics and without OCV derates. Skew is the spread between the earliest and the latest of those arrivals. These are the current figures, and they will change when the tree is reworked.

=========  ======  ================  ================  ===========  ===========================================
Revision   Corner  Insertion delay   Skew              Run          Source
=========  ======  ================  ================  ===========  ===========================================
Base       SS      346.4 ps          77.4 ps           run 21       ``make clock-tree`` on run 20's final database
Base       FF      236.9 ps          57.3 ps           run 21       ``make clock-tree`` on run 20's final database
ECO        SS      346.5 ps          77.1 ps           run 22       ``make eco-clock-tree`` on the ECO's final database
ECO        FF      236.9 ps          56.9 ps           run 22       ``make eco-clock-tree`` on the ECO's final database
=========  ======  ================  ================  ===========  ===========================================

The specification allows 350 ps of insertion delay and 80 ps of skew at SS, so both revisions pass, the base with 3.6 ps and 2.6 ps to spare. At SS the latest sink is the clock pin of basis SRAM 9 and the earliest that of basis SRAM 2, at 269.0 ps. The ECO keeps the base's tree cells and connections, but it routes the block again, clock nets included, and in run 22 its figures differ from the base's by up to 0.4 ps. The SRAM clock pins rest on typical-only models, so their arrivals are estimates.

Port budgets
------------

Each port is registered inside the slice, and no path runs from an input to an output. The budgets are shares of the clock period that the outside may use, and they are the same shares in both revisions. They count from the clock at the slice register whose arrival is nearest the mean of all registers (``-reference_pin`` in the constraints), so the slice's insertion delay is not part of them. Your registers on the other side must therefore be clocked in step with that mean arrival.

========================================================================  =====  =========  ======  ========  ========
Ports                                                                     Edge   Direction  Share   0.980 ns  0.943 ns
========================================================================  =====  =========  ======  ========  ========
``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``, ``slot_start``      west   in         40%     392 ps    377 ps
``s_axis_tready``                                                         west   out        40%     392 ps    377 ps
``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``                      east   out        50%     490 ps    472 ps
``m_axis_tready``                                                         east   in         50%     490 ps    472 ps
``scan_in``, ``scan_out`` (functional mode)                               south  in, out    50%     490 ps    472 ps
``test_mode``                                                             south  in         5%      49 ps     47 ps
``rst_n``, wire delay to the first synchronizer stage                     west   in         50%     490 ps    472 ps
========================================================================  =====  =========  ======  ========  ========

The output stream has the larger share, because the framer sits across the slice row. The minimum delay of every port is 0. Every input is timed with a ``BUFx4_ASAP7_75t_R`` driver and every port with a 10 fF load, so your driver and wire must be at least as strong. ``rst_n`` has no hold check, since the synchronizer absorbs it. The stream budgets are locked limits of the sign-off configuration, and the budget of ``test_mode`` is the project's own, explained under Constraints. The sign-off runs time the ports of both revisions against them. At SS the least slack of any stream port path is 35.5 ps in the base and 18.4 ps in the ECO, both from ``m_axis_tready`` into the egress output register (``make port-paths`` and ``make port-paths-eco``).

Reset
-----

``rst_n`` is active low and may be asserted and released at any time, because a three-flop synchronizer inside the slice takes it. Drive it from the chip's reset tree like any other asynchronous reset. The interface page (section "Reset") gives the minimum length of the reset, when ``s_axis_tready`` and ``m_axis_tvalid`` fall, how long the default fill keeps the input closed after the release, and why a source that restarts with the slice sends a null packet first. Your stream logic needs no other handshake, because the slice raises ``s_axis_tready`` only when it can take data.

Scan
----

Scan is full. Every flip-flop is a scan flop, and 16 chains run from ``scan_in[i]`` to ``scan_out[i]``. In shift mode ``clk`` carries the scan clock at 100 MHz (10 ns), and ``scan_en`` and ``test_mode`` must be held high. In functional mode you must hold both low. ``test_mode`` opens every clock gate, and the SRAM wrappers hold chip enable low while ``scan_en`` is high.

=================================  =============  =====================================================
Chains                             Length         Output
=================================  =============  =====================================================
0, 8                               767 flops      the pattern inverted
1 to 7, 9 to 15                    768 flops      the pattern as shifted in
=================================  =============  =====================================================

The chains hold 12,286 flops in all (run 20). The scan flop of the kit has only an inverting output, so each chain inverts its data once for every flop, and a chain of odd length returns the pattern inverted. The three stages of the reset synchronizer are flops 564 to 566 of chain 3, counted from ``scan_in[3]``, consecutive and away from the chain's ends (run 20). The stitcher writes the order of every chain to ``scan_chains.txt`` in the flow's report folder, which is the file to give your test pattern tools. The scan ports have 50% of the period in and out at both clocks (5 ns at 10 ns in shift mode). ``make scan-shift`` shifts through every chain of the final netlist and passes on run 20's base (run 21). The ECO changes no flop and no chain. No test patterns have been generated.

Supplies
--------

The slice has one supply, ``VDD``, and one ground, ``VSS``. Each is brought out as 13 vertical M9 straps, 1.6 um wide, running the whole core height (y 2.151 um to 205.209 um) at a pitch of 21.6 um. The ``VDD`` straps are centred at x = 9.36 + 21.6 k um and the ``VSS`` straps at x = 6.16 + 21.6 k um, for k = 0 to 12. Below them the grid has M1 and M2 rails, M5 and M6 straps, M7 straps over every SRAM, and an M8 and M9 mesh (``flow/pdn.tcl``).

The static IR analysis assumed bumps at a pitch of 40 um on each rail, the ``VSS`` array offset from the ``VDD`` array by half a pitch in x and in y. Each bump is a 16 um pad that feeds the straps of its rail under it at three points 6 um apart along each strap, or the nearest strap where none lies under the pad. ``scripts/bump_sources.tcl`` derives these points from the grid, and the ``[power]`` table of ``signoff/fhc_slice_common.toml`` holds them. You must place the chip's bumps over the same sites, or better, for the figures below to hold.

====  =====  ====================================  ====================================  ===========
Rail  Bumps  Centres in x (um)                     Centres in y (um)                     Feed points
====  =====  ====================================  ====================================  ===========
VDD   35     12.16 + 40 i, i = 0 to 6              12.16 + 40 j, j = 0 to 4              105
VSS   35     32.16 + 40 i, i = 0 to 6              32.16 + 40 j, j = 0 to 4              105
====  =====  ====================================  ====================================  ===========

The specification gives this level 3% static drop on each rail, counted from the bump sites to the cells. That is the slice's share of the chip's IR budget, and any drop above the bump sites, in the package and the bumps, must fit in the rest of the chip's budget. The base uses 1.68% on its worst rail (VDD), 56% of the slice's share, and 1.23% on VSS (run 21), and the ECO revision 1.74% and 1.27% (run 22). The analysis counts every SRAM at no less than 3 mW, one access per cycle. On the bench's sustained workload at TT the base draws 94.6 mW and the ECO revision 97.8 mW at its faster clock. These power and IR figures are estimates, because the SRAM power comes from typical-only models.

SRAM views
----------

The slice contains 19 SRAMs of the kit's fakeram set: 13 ``fakeram_256x64`` (the basis copies A0 to A5 and B0 to B5, and the egress buffer), 5 ``fakeram_256x128`` (the DMRS ring 0 to 2 and the correlation copies P0 and P1) and one ``fakeram7_64x256`` (the reorder ring). The kit gives each a LEF abstract and a Liberty file at the typical corner only, and no layout. The flow's GDS therefore holds each SRAM as an empty cell named after its master, and the chip must supply their layout.

The Liberty is used at every corner with a 10% derate in place of the 5% on the cells. Every figure that rests on it is an estimate: SRAM timing paths at SS and FF, the arrival at SRAM clock pins, SRAM power, and the IR drop. For simulation, the project's own models in ``sim/`` replace the kit's, because the kit's models OR each write into the old word and the 64x256 has no model.

Hand-off views
--------------

``make views`` writes the views of both revisions into ``build/views/base`` and ``build/views/eco`` (``make views-base`` and ``make views-eco`` build one of them), and builds the routed databases from the checkout first if they are missing. The views of release 1.0 were built from run 19's databases. Runs 21 and 22 built the views of both revisions from run 20's base and its ECO revision. The kit has one set of RC rules, so the one SPEF serves both corners.

=====================================================  ========================================================================
File                                                   Contents
=====================================================  ========================================================================
``fhc_slice.gds``                                      layout, with the SRAMs as empty cells
``fhc_slice.lef``                                      abstract with the signal pins, the M9 supply straps, and obstructions on M1 to M9 over the block (``write_abstract_lef -bloat_occupied_layers``)
``fhc_slice_slow.lib``, ``fhc_slice_fast.lib``         timing models at SS and FF, each written in a session with one corner
``fhc_slice.v``                                        final netlist
``fhc_slice.spef``                                     extracted parasitics
``fhc_slice_func.sdc``, ``fhc_slice_shift.sdc``        constraints of the two modes; the functional file sets the revision's period in its first line
``views_slow.sdc``, ``views_fast.sdc``                 the functional constraints without the port drivers, as used for the timing models
=====================================================  ========================================================================

The timing models are written from the functional constraints without their port drivers, because ``write_timing_model`` would count the clock port's driver into every arc and the chip has drivers of its own.

Constraints
-----------

A chip session that times the slice from its netlist and SPEF must read ``fhc_slice_func.sdc`` for the functional mode and ``fhc_slice_shift.sdc`` for scan shift, each in a session of its own, with the kit's Liberty. Both files time ``test_mode`` as an input with 5% of the period in, counted from the mean clock arrival like the other ports, and you must drive it from a static source that the tester holds low in functional mode and high in shift. Do not set ``test_mode`` by case analysis. The kit's ICG cells have their CLK to GCLK arcs conditioned on ENA and SE, so with ``test_mode`` constant the timer passes no rising edge through the always-open gates of the ingress, configuration unit, egress and basis bank, and their registers and every stream port path drop out of the timing. ``scan_en`` is held by case analysis, at 0 in the functional file and at 1 in the shift file, because it reaches only the scan multiplexers of the flops and the chip enables of the SRAMs.

``make gate-timing`` and ``make gate-timing-eco`` read each revision's delivered netlist, SPEF and both files in OpenSTA with the kit's SS Liberty as installed, and count the endpoints that no clock edge checks. ``make gate-timing-cases`` shows the cause on one always-open gate with two registers behind it:

==============================  ===============================  =============  ==========
``test_mode``                   Setup between the registers      Hold           Endpoints unchecked
==============================  ===============================  =============  ==========
case analysis 0                 no path                          no path        2 of 2
case analysis 1                 no path                          no path        2 of 2
timed input (both files)        +869.3 ps                        +62.6 ps       0
==============================  ===============================  =============  ==========

On the hand-off netlist of run 20's base the delivered files leave no endpoint unchecked in either mode, and the files of release 1.0, which held ``test_mode`` by case analysis, leave 7,737 in func and 25,439 in shift (``runs/signoff_sixth.rst``). The ECO revision's netlist also has none unchecked (run 22).

The ECO revision's views are written from its own final database at 0.943 ns. Its pins and outline are frozen, so its abstract is the base's.

ECO revision
------------

The ECO revision raises the clock to 1.06 GHz (0.943 ns) by a timing ECO on run 20's routed base database, ``make eco`` with ``eco/timing_eco.tcl``, ``eco/timing_eco_route.tcl`` and the swap stage of ``eco/timing_eco_swap.tcl`` and ``eco/timing_eco_swap_apply.tcl``. It has its own sign-off configuration, ``signoff/fhc_slice_eco.toml``, with the same limits and a frozen table. The record "Sixth whole sign-off run" describes the round.

================================  =======================================  =========================================
Item                              Base (run 20)                            ECO (runs 21 and 22)
================================  =======================================  =========================================
Clock period                      0.980 ns                                 0.943 ns
RTL, constraints and port shares  as frozen                                the same
Macros, pins, outline             as placed                                the same (frozen check passes)
Clock tree and registers          as built                                 the same cells (frozen check passes), clock nets routed again
Cells                             102,417                                  102,494: 77 added, 20 resized, 23 Vt-swapped, 10 with swapped input pins
Setup at SS                       +30.4 ps                                 +5.6 ps
Hold at FF                        +3.5 ps                                  +4.9 ps
Sign-off                          SIGNOFF PASS                             SIGNOFF PASS
================================  =======================================  =========================================

The ECO changed 130 cells, 0.13% of the base's cells, against the limit of 3%. Equivalence with the synthesized netlist and the rtl check pass. You can swap one revision for the other without touching the chip's floorplan, pins or clock spine, but the timing models and the parasitics differ.

What is not signed off
----------------------

Every check of the sign-off command and every project script passes on both revisions, and ``signoff/pending`` is empty. They passed in two runs, not in the one ``make signoff`` run that the specification asks for: run 21 lost the base's routing check to the machine's memory while the ECO's router ran beside it and stopped at the ECO's GDS merge, and run 22 finished both by hand. The clock tree passes with 3.6 ps of insertion delay and 2.6 ps of skew to spare at SS.

The DRC deck of the sign-off runs covered 122 of the die's 609 windows.
