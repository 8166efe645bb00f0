Weyburn-FHC slice plan
======================

The slice ``fhc_slice`` compresses the uplink of one eighth of a 100 MHz, 30 kHz carrier for 32 antennas. It projects each subcarrier's antenna vector onto eight tracked beams, packs each beam's resource block (RB) in block floating point, and tracks the beam basis of each bin of four RBs by recursive least-squares subspace tracking (PAST) on the DMRS symbols. It is one flat block in ASAP7, clocked at 1.02 GHz (0.980 ns), with 19 SRAMs. What is seen at the ports is specified in the interface page. This page is the specification of what lies behind them: the arithmetic, the units, the memories, and the floorplan, clocking and power that carry them.

The slice is hardened as one level. The basis bank is read by the lanes and written by the tracker, and its two copies trade roles at each slot, so any partition would cut the 12 basis SRAMs off from one of their users. Timing across a hierarchy of levels therefore does not apply.

Rates
-----

A 273-RB carrier gives each slice 34 or 35 RBs, so the slice is built for 35 RBs (9 bins, the last of three RBs). A symbol with its cyclic prefix lasts at least 35.68 us, which is 36,390 cycles at 1.02 GHz.

=============================  ===========================  =========================================
Quantity                       Value                        Derivation
=============================  ===========================  =========================================
Vectors per symbol             420 at most                  35 RBs x 12 subcarriers
Products per vector            256                          32 antennas x 8 beams
Cycles per vector              ceil(256 / LANES) = 86       one complex product per lane per cycle, three lanes
Lane load                      99.3%                        420 x 86 / 36,390
Input stream use               4.7%                         4 beats per 86-cycle vector
Output stream use              2.8%                         29 beats per 1,032-cycle RB
Tracker updates per symbol     35                           one per RB of a DMRS symbol
Update budget                  990 cycles                   35 x 990 = 34,650, 95% of a symbol
=============================  ===========================  =========================================

Arithmetic
----------

The reference model (``model/fhc_model.py``) implements everything below, and the RTL matches it bit for bit. Two functions are used throughout. round(v, s) adds 2^(s - 1) to v and shifts it right arithmetically by s bits (for s = 0 it returns v). satN(v) clamps v to the range of an N-bit two's-complement number. Every sum is exact, so its order does not matter. Products of complex numbers are full complex products, and conj() negates the imaginary part.

Projection
~~~~~~~~~~

For each vector, beam sample b is

   z_b = sat16(round(sum over a of conj(W[a][b]) x[a], 15 + PROJ_SHIFT)),

with W the active basis of the vector's bin. The lanes take the 256 products in antenna-major order, product p = 8a + b, ``LANES`` products a cycle. Consecutive products have different beams, so each lane's product goes straight to its beam's accumulator and no adder tree is needed. The exact sum fits in 38 bits.

Block floating point
~~~~~~~~~~~~~~~~~~~~

For each beam of each RB, the 24 values (I and Q of 12 subcarriers) share the exponent e, the smallest value from 0 to 7 for which every value satisfies -256 <= (v >> e) <= 255. Each mantissa is v >> e, 9 bits. The packing is given in the interface page.

Tracker update
~~~~~~~~~~~~~~

An update runs projection approximation subspace tracking on one snapshot x of the bin's RB, with the bin's basis W (32 x 8) and the upper triangle of its inverse correlation P (8 x 8). The formats are:

=========  ==========  ======  =========================================
Quantity   Bits (I/Q)  Format  Use
=========  ==========  ======  =========================================
x          16          Q15     snapshot
W          16          Q15     basis
y          18          Q14     projection of the snapshot
h          32          Q24     P y
d          32          Q24     beta + y^H h, real and positive
r          18          Q16     1 / mantissa of d, real
g          18          Q15     gain vector
e          18          Q15     residual
P          32          Q24     inverse correlation, upper triangle
=========  ==========  ======  =========================================

beta_u and beta_inv_u are the registers BETA and BETA_INV (Q16), or 65536 and 65536 while the bin's flag ``p_large`` is set. The steps are:

.. list-table::
   :header-rows: 1

   * - Step
     - Operation
     - Lane cycles
   * - 1
     - y[b] = sat18(round(sum over a of conj(W[a][b]) x[a], 16))
     - 256
   * - 2
     - h[i] = sat32(round(sum over j of P[i][j] y[j], 14)), with P[i][j] = conj(P[j][i]) for i > j
     - 64
   * - 3
     - q = Re(sum over b of conj(y[b]) h[b]), exact in Q38, and d = (beta_u << 8) + round(q, 14), clamped to 0 to 2^31 - 1
     - 8
   * - 4
     - e[a] = sat18(round((x[a] << 14) - sum over b of W[a][b] y[b], 14))
     - 256
   * - 5
     - g[i] = sat18(round(h[i] r, s + 1)), with s and r from the reciprocal of d
     - 8
   * - 6
     - T = sat34(round((P[i][j] << 15) - g[i] conj(h[j]), 15)) and P'[i][j] = sat32(round(T beta_inv_u, 16)), for i <= j
     - 36
   * - 7
     - W'[a][b] = sat16(round((W[a][b] << 15) + e[a] conj(g[b]), 15)), written to the shadow copy
     - 256

The product T beta_inv_u in step 6 is the product of a complex T with the real beta_inv_u. If q is negative after step 3, the update is skipped: P is replaced by the identity (diagonal 2^24, the rest zero), W and the fresh bit are left as they are, and ``updates_skipped`` counts it. After step 6, ``p_large`` of the bin is set if the real part of any diagonal entry of P' is at least 2^30 (half range), and cleared otherwise. It makes the next update of the bin use beta = 1, so that P of a bin whose snapshots are zero stops growing before its entries overflow. ``unit_beta`` counts every update that starts with the flag set, skipped ones included. A skipped update clears the flag, since the diagonal of the identity lies below 2^30.

Each update reads one copy of the bin's P and writes the other, and a per-bin bit records which copy is current. A skipped update writes the identity into the other copy and flips the bit as well.

Reciprocal
~~~~~~~~~~

The reciprocal follows the two-step method of "Two-Steps Implementation of Sigmoid Function for Artificial Neural Network in Field Programmable Gate Array" (section "The proposed method"): a second-order function gives a first value, and a small table of differences, indexed by the leading bits of the input, corrects it. Here the function is 1/m for a mantissa m in [1, 2).

Let s be the position of the leading one of d (23 to 30, since d >= beta >= 0.5). The fraction t is the 17 bits below the leading one, t = ((d - 2^s) << 17) >> s, truncated, so m = 1 + t 2^-17. Then

   tt = (t t) >> 17
   f = 64621 - ((52694 t) >> 17) + ((21457 tt) >> 17)
   r = min(65536, max(32768, f + D[t >> 10]))

where D is the table of 128 differences. The coefficients are the least-squares fit of 2^16 / m, and D[k] is the mid-range of 2^16 / m - f over segment k, rounded to an integer. ``model/reciprocal_table.py`` computes both and writes the table into ``rtl/fhc_reciprocal_table.sv``. The largest error of r against 2^16 / m is 49.05 LSB, 8 x 10^-4 relative. With r, 1/d = r 2^(8 - s) in Q0, which gives the shift s + 1 of step 5.

Units
-----

==================  ================================================================================================  ===================  ==============
Unit                Function                                                                                          First estimate       Synthesized
==================  ================================================================================================  ===================  ==============
``fhc_ingress``     Stream input, packet parsing, slot strobe, two-vector buffer, DMRS snapshot capture and ring      6,000                15,449
``fhc_config``      Registers, load register, status counters and status packets                                      2,500                3,600
``fhc_lanes``       ``LANES`` complex multiply lanes (16 x 16), eight beam accumulators, scaling to 16 bits           18,000 (four lanes)  27,617
``fhc_basis_bank``  Twelve basis SRAMs, per-bin copy state, port arbitration, default fill                            3,000                4,149
``fhc_tracker``     Update sequencer, one 32 x 18 complex multiply-accumulate lane, scaling stage, correlation store  17,000               43,186
``fhc_reciprocal``  Reciprocal of d (inside the tracker)                                                              1,500                in the tracker
``fhc_quantizer``   Reorder ring, block exponent, mantissas and packing                                               4,000                4,197
``fhc_egress``      Egress buffer, packet merge, output stream                                                        2,000                1,563
Top level           Reset synchronizer and ties                                                                                            23
Total                                                                                                                 54,000               99,784
==================  ================================================================================================  ===================  ==============

The first estimate added up to about 54,000 cells before scan and the clock tree. The first synthesis counted 124,583 cells with four lanes, 2.3 times the estimate (the run record of the first synthesis gives the count of each unit). The number of lanes was then set to three, the value in the accepted range of 3 to 5 that comes nearest to 50,000 cells. The lanes then take 86 cycles a vector and run at 99.3% load, so they may never lose a cycle. A header beat, a configuration packet or a swap therefore never stalls them, and the bench measures the sustained rate in the run ``workload``.

The planned size is now the count at three lanes, 99,784 cells before scan replacement and the clock tree. The synthesized column is that count by unit, from ``flow/synth_units.tcl`` on the synthesized database of the frozen RTL (run 16, with the flow's timing-driven settings and the register names kept; run 14 counted 100,287 before the state machines kept their encodings). Scan replacement, the clock tree and repair brought run 14's routed block to 102,730 cells. The count lies within the sign-off ceiling of 1.5 times the locked ``cells`` value of 100,000.

Of the 45,784 cells over the first estimate, 95% lie in three units:

- The tracker (24,686 over the estimate of 18,500 with its reciprocal) keeps x, e, y, g and h in registers, about 2,900 bits, next to its 32 x 18 lane and scaling stage. The lane is pipelined for the clock with Booth multipliers, a carry-save merge and a split accumulator.
- The lanes (9,617 over) select each antenna's sample and basis coefficient from 1,024-bit and 192-bit words, with wide multiplexers in front of the multipliers. They counted 42,535 cells at the first synthesis with three lanes, and 27,837 once each lane used one radix-4 Booth complex multiplier with the two products of a component added in carry-save form.
- The ingress (9,449 over) holds the two 1,024-bit vector buffers and the control of the DMRS ring, with 2,048 flip-flops in the buffers alone.

The count holds no padding, and no function was cut to bring it down. Every unit carries the whole function that this page and the interface page give it. How much of the count comes from the delay-driven mapping has not been measured, because no synthesis with area-oriented settings has been run.

Data path
~~~~~~~~~

The ingress registers each beat, parses headers, and collects four beats into one of two vector buffers. Each vector carries a tag with its RB, subcarrier, symbol, slot and flags, including the first vector of a new slot. The lanes take a full buffer, read the active basis words of the vector's bin, and finish the vector in ``CYCLES_PER_VECTOR`` cycles. They start the next vector in the cycle after the last product of the current one, so a header beat, a configuration packet or a swap never costs them a cycle. The lanes write the eight beam samples of a vector as one 256-bit word into the reorder ring of the quantizer, which holds five RBs. The quantizer keeps the largest magnitude of each beam while an RB is written, then reads the RB back beam by beam, forms the mantissas and packs the bytes into 64-bit beats. The egress writes the beats into its 256-entry buffer and sends whole packets, with status packets from the configuration unit between them.

Tracker
~~~~~~~

The tracker's lane multiplies a 32-bit complex operand by an 18-bit one every cycle, which covers every step: W and x are 16 bits, P and h are 32, and y, g, e and r are 18. A scaling stage behind the accumulator multiplies by the real beta_inv_u in the same pass, so step 6 stays at 36 cycles. The lane keeps eight accumulators so that a step's sums can interleave. Each dependency between steps 1, 2, 3, 5 and 6 drains the lane pipeline once, and the reciprocal runs during step 4.

The tracker takes the snapshots in ring order. A snapshot slot is released after step 4, the last step that reads x. The ingress registers the release before it moves the ring's read pointer, so the slot is free again, and the next snapshot's RB is settled, two cycles after the release. The tracker starts its next update no earlier than three cycles after a release.

Memories
--------

=============  ====================  =====  ===========================================================================================
Memory         Macro                 Count  Contents and access
=============  ====================  =====  ===========================================================================================
Basis          ``fakeram_256x64``    12     Copies A (SRAMs 0 to 5) and B (6 to 11). Word g = 128 bin + word of a copy is in SRAM g mod 6 of the copy, at address g / 6. The lanes read the active copy, at most three SRAMs a cycle. The tracker and loads reach any SRAM through one port that the lanes override.
Correlation    ``fakeram_256x128``   2      Copies A and B of each bin's upper triangle, 18 words a bin at address 18 bin + word. Tracker only.
DMRS ring      ``fakeram_256x128``   3      96 snapshot slots of 8 words, slot v in SRAM v mod 3 at addresses 8 (v / 3) to 8 (v / 3) + 7. Word k of a slot holds antennas 4k to 4k + 3. The ingress writes and the tracker reads, and the writer wins.
Reorder        ``fakeram7_64x256``   1      Ring of five RBs, one word a subcarrier holding the eight beams (beam b in bits [32b + 31 : 32b]).
Egress         ``fakeram_256x64``    1      FIFO of 64-bit output beats.
=============  ====================  =====  ===========================================================================================

Each SRAM sits behind a wrapper (``fhc_sram_256x64``, ``fhc_sram_256x128``, ``fhc_sram_64x256``) that holds chip enable low during scan shift.

The SRAMs are clocked from their own unit's clock gate. The basis, DMRS ring and egress SRAMs sit behind the always-open gates of the basis bank, the ingress and the egress. The two correlation SRAMs sit behind the tracker's gate and the reorder SRAM behind the quantizer's, because only those units use them and the fakeram charges 2.69 pJ on every clock edge, enabled or not. Run 12's power report counts each correlation SRAM at 1.33 mW on the workload, against 2.87 mW for an SRAM clocked every cycle. An SRAM behind a closed gate sees no edge, so a chip enable asserted while the gate is closed would be lost or taken late. Each of the three SRAMs must therefore be enabled only in cycles in which the enable of its unit's gate is high, since that enable passes the edge that ends the cycle, and the testbench asserts that in every run. The tracker's gate is open for every job, the 256-cycle fill of the default correlation after reset included, and for a waiting load. The quantizer's gate is open from the start of every vector that the lanes will write into the reorder ring, while any RB is reserved in the ring, and while it packs, so the lanes' writes always find it open. In test mode the gates are open and the wrappers hold chip enable low during shift.

The project's own simulation models of the three macros (``sim/``) write plainly, because the kit's models OR each write into the old word and the 64x256 has no model.

Basis copies
~~~~~~~~~~~~

Each bin has an active-copy bit and a fresh bit in the basis bank. The tracker always writes the shadow copy and sets the fresh bit when it issues the last write-back of an update. The bin counts as in flight until that write reaches the SRAM. It reads the shadow copy in place when the bin is fresh, because step 7 writes a word only after steps 1 and 4 have read it for the last time, and the active copy otherwise. The lanes always have priority, on every SRAM whatever its role, because a shadow copy of one bin shares its SRAMs with the active copy of another bin that the lanes may be reading. A load writes both copies of its word, one after the other.

Clocking, reset and test
------------------------

There is one clock. In shift mode the same port carries the 100 MHz scan clock. Unit clock gates (``fhc_clock_gate``, an ICG cell) stop the lanes, the tracker and the quantizer while they are idle. Every gate's enable includes the internal reset, so a reset reaches every register whether its unit is busy or not, and test mode forces every gate open.

The raw reset enters a three-flop synchronizer (``fhc_reset_sync``) and is used synchronously, because no ASAP7 scan flop has an asynchronous reset. The second stage clears ``s_axis_tready`` and ``m_axis_tvalid`` one edge before the third stage resets the rest of the logic. After reset the basis bank and the tracker write the default basis and correlation into their SRAMs in 256 cycles before the input opens.

Scan is full. After the floorplan every flop is replaced by an SDFH flop, and after global placement 16 chains of balanced length are stitched by location. The SDFH has only QN, so the chains invert. The stitcher keeps the synchronizer's stages consecutive in the middle of a chain. The scan ports are declared in the RTL, with ``scan_out`` tied low until the chains are stitched.

Floorplan
---------

The core area is the macro area plus the synthesized cell area, divided by the starting utilization of 0.53. The 19 macros cover 17,708 um2 (13 x 702 um2 for ``fakeram_256x64``, 5 x 1,404 um2 for ``fakeram_256x128`` and 1,556 um2 for ``fakeram7_64x256``). The plan's estimate of about 7,000 um2 of cells gave a core of about 256 um x 182 um at 1.4:1. The first synthesis at three lanes gave 12,697 um2 of cells, and the core is 284.3 um x 203.0 um, 1.4:1, fixed at RTL freeze (the die area limit of 59,840 um2 is this outline).

The drawing gives the frozen outline (288.6 um x 207.4 um die, 284.3 um x 203.0 um core) with the macros where the floorplan script places them, in die coordinates (R0 to R2 are the DMRS ring, P0 and P1 the correlation copies, A0 to A5 and B0 to B5 the basis copies).

::

   y=205 +--+---+---+--+---+---+-+---+---+--+---+---+-+---+---+-+---+-----------+
         |  |R0 |R1 |  |R2 |P0 | |P1 |A0 |  |A1 |A2 | |A3 |A4 | |A5 |           |
         |  |   |   |  |   |   | |   +---+  +---+---+ +---+---+ +---+ y=163     |
         |  +---+---+  +---+---+ +---+ y=121                                    |
   west  |  ingress region (x < 117)     tracker       lanes, configuration,    | east
   pins  |                                             quantizer, egress        | pins
         |                                                                      |
         |            +---+---+-+---+---+-+---+---+-+-------+          +---+    |
         | clock root |B0 |B1 | |B2 |B3 | |B4 |B5 | |reorder|          |egr|    |
   y=0   +------------+---+---+-+---+---+-+---+---+-+-------+----------+---+----+
        x=0           47      81  90    123 132   166 175   208        270 286  288.6

Data flows from west to east: input pins, ingress, lanes, reorder ring, quantizer, egress buffer, output pins. Global placement keeps the ingress in a region west of x = 117 um, because without it the ring read multiplexers followed the tracker to the east corners, 250 um from the ring. The region admits other cells and is dropped before legalization. The tracker, at 43,000 cells, is too large for the band west of the lanes and spreads over the middle and east of the core, with its registers in the northeast quarter. A second region that held it between x = 42 and 182 um raised global placement's weighted congestion from 1.09 to 4.11 and its wirelength by 20% (``runs/clock_tree_fourth.rst``), so the tracker is left free. The tracker sits under its own memories (the DMRS ring and the correlation copies) and beside basis copy B, and the lanes sit between basis copies A and B. The macros stand along the north and south core edges in facing pairs, with channels of about 9 um where their pins meet. All fakeram pins are on the west edge on M4, and only the orientations R0 and MY (south row) and MX and R180 (north row) keep those pins horizontal while the clock pin faces the core band. The southwest corner is kept free of macros for the clock root, the reset synchronizer and the scan pins.

=====================  ==========================  ==============================================
Pins                   Edge                        Reason
=====================  ==========================  ==============================================
``clk``                southwest corner            the chip's clock spine ends there
``rst_n``              west, south end             next to the synchronizer at the clock root
``s_axis_*``           west                        the input stream comes from the west
``slot_start``         west                        with the input stream
``m_axis_*``           east                        the framer sits across the slice row
``scan_*``             south, west end             beside the clock root
``test_mode``          south, west end             beside the scan pins
=====================  ==========================  ==============================================

Clock tree
----------

The clock enters at the southwest corner, and the farthest sinks, basis copy A in the northeast, are about 440 um of wire away. Insertion delay must stay within 350 ps and skew within 80 ps at the slow corner, with the SRAM clock pins counted. A stock tree on this die would read about 300 ps in LVT before the trunk, so the tree is budgeted stage by stage.

================================================================  =========
Stage                                                             SS budget
================================================================  =========
Port to root buffer                                               15 ps
Trunk from the corner to the farthest unit gate, 335 um           120 ps
Unit clock gates, one level for every sink                        45 ps
Balanced tree below the gates                                     170 ps
Margin                                                            0 ps
================================================================  =========

With the trunk at the minimum width the stages take the whole 350 ps and leave no margin. The wide trunk that would have left 40 ps could not be routed, and the measured trees are in the run records.

Every clock net above the leaves (the trunk, the taps to the unit gates, the upper levels of the trees and the SRAM branches, that is every clock net that drives only buffers and gates) is routed on M6 and M7 only, where the minimum-width wire has 11.9 and 12.5 ohm/um against 20.3 and 19.3 ohm/um on M4 and M5. The run-13 trunk lay on M4 and M5 and measured 0.52 ps/um. From the SS Liberty of the SLVT buffers, a BUFx16f stage on minimum-width M6 takes about 36 ps at 100 um and 52 ps at 150 um, with 37 and 68 ps of slew at the next buffer, so the trunk is cut into equal steps of at most 125 um: three steps of about 112 um, about 0.35 ps/um and 120 ps over the 335 um path. The trunk keeps double spacing. A 0.16 um wire, the next width that the kit's width table allows, would take the stage to 0.24 ps/um, but global routing did not converge with it on every upper net and stopped with GRT-0228 with it on the trunk alone (``runs/clock_tree_fourth.rst``). Leaf nets are estimated as signal nets. The unit gates are ICGx5 in SLVT (the wrapper's ICGx2 in RVT is swapped in the clock tree step), and every tree buffer is SLVT. Ungated units pass an always-open gate of the same cell, so every register and SRAM sits one gate level below the root. The always-open gates take ``~test_mode`` as enable and ``test_mode`` as test enable rather than a tie, because static timing passes no clock through an ICG whose enable is held constant. Synthesis clock gates sit only at the leaves. Clock nets above the leaves are estimated at the minimum width on M6 when the tree is balanced, as they are routed. The tree builder hangs a few registers on nets that also drive the next level of buffers, and the clock tree step moves each of them to the nearest leaf net of its tree before the tree is timed and repaired. The clock buffers count in the SLVT share.

The SRAM clock pins are taken off their nets before the tree is built, because the tree builder would give them a macro tree of their own, clocked far from the registers around them. After the tree is built, each SRAM gets a BUFx8 beside the driver of the nearest leaf of its own unit's tree, fed from that leaf's parent net, so that the long wire to the SRAM loads only that buffer.

The first tree (``runs/clock_tree_first.rst``) reached 414 ps at a lanes register and 567 ps at the latest SRAM, against the limit of 350 ps. The port net was buffered by repair instead of being built as a trunk, and the tree builder added balancing buffers ahead of the unit gates.

Power
-----

The grid has M1 and M2 rails, M5 and M6 straps at the stock pitch, M7 straps, and an M8 and M9 mesh. Each SRAM's M4 supply stripes are crossed by M5 straps, and M7 straps run over every SRAM. Signals stay on M1 to M7.

The fakeram Liberty charges 2.69 pJ a cycle on the clock pin and 0.13 mW of leakage, 2.87 mW at 1.02 GHz. The sign-off limits add 0.15 mW to each SRAM, so each counts the specification's 3 mW at one access a cycle, and the 19 SRAMs draw 57 mW. With about 30 mW of logic the core carries 1.9 W/mm2 on average and about 4.3 W/mm2 over the basis rows. The IR analysis feeds each rail at bump sites on M9 with a 40 um pitch for each rail, each bump modelled as points along the straps under its pad. The static drop limit is 3% for each rail, and the grid is designed for 2.5% to leave margin for the timing ECO.

Timing
------

====================  ===========================================================
Item                  Value
====================  ===========================================================
Period                0.980 ns, 0.943 ns in the ECO revision
Uncertainty           30 ps setup, 10 ps hold
Derate                5% on cells and nets, early and late, 10% on the SRAMs
Corners               SS 0.63 V 100 C for setup, FF 0.77 V 0 C for hold, TT for power
Input delay           40% of the period on the west edge (392 ps, then 377 ps)
Output delay          50% of the period on the east edge (490 ps, then 472 ps)
SLVT share            at most 25% of cells in both revisions, 15% planned in the base
====================  ===========================================================

The SRAMs have only a typical view, hence the larger derate. ASAP7 has one set of RC rules, so the slow and fast corners differ only in their cells. The base flow repairs setup toward the ECO period where the SLVT share allows, so that the ECO has little left to close. The ECO rounds resize, swap thresholds, buffer and move cells, up to 3% of the instances, with the macros, pins, clock tree and every flop frozen.

Repair after routing
--------------------

After detailed routing the flow extracts the routing and repairs hold, slew and capacitance at both corners on the extracted parasitics, with 15 ps of hold margin and a 20% slew margin, because the global-route estimate lies up to 32 ps of hold slack from the extraction. Only the new and resized cells are legalized. In run 14 this stage also moved the registers that the tree builder hangs on upper-level tree nets, and the lighter upper nets then sped up their leaves by up to 25 ps after the hold repair had timed them, which left one hold miss of 4.6 ps (``runs/route_spread.rst``). The clock tree step moves those registers now, before the tree is timed. The router does not keep the wiring of a net that it routes from guides, so the block is routed again from the updated guides, in a session of its own.

Routing the whole block again moves hold by up to about 35 ps on a few endpoints (``runs/route_spread.rst``), more than a margin could cover without hold buffers on thousands of paths. The last stage before fill therefore extracts the final routing and swaps the cells of every path with less than 5 ps of hold to a slower threshold voltage, one step at a time (SLVT to LVT to RVT), as long as the setup slack through the cell stays above 10 ps. The three flavours of an ASAP7 cell share the footprint and the pins and differ only in their implant layers, so a swap needs no routing and the extraction stays valid. The swaps are chosen in the extracting session and written to a list, and a second session applies the list to the routed database, which was never extracted. Extraction rewrites the wire encoding of every net and drops the patch shapes that the detailed router adds, and a database written after it loses shapes in the GDS and breaks the corner-spacing and via enclosure rules (``runs/signoff_fifth.rst``).

Timing ECO
----------

The 1.06 GHz revision is a timing ECO on the routed base database (``make eco``). It reads the constraints at 943 ps and lists every register, clock gate and clock buffer, which must come out of the round unchanged. It repairs setup on the extracted routing by sizing and pin swaps with 15 ps of margin, then hold with 15 ps of margin by buffering, and the block is routed again as in the repair stage. The endpoints that the second routing moves under 5 ps of setup or hold are then closed by Vt swaps as in the base, with the registers left out and the SLVT share held under its cap. The sign-off configuration ``signoff/fhc_slice_eco.toml`` has a frozen table that keeps the ports, the logic, the clock tree, the pin shapes and order and the outline of the base database, and ``scripts/eco_touched.tcl`` holds the added, removed, resized, Vt-swapped, moved and pin-swapped cells to 3% of the base's cells.

RTL freeze
----------

The RTL is frozen at commit 3d500d5. Synthesis of that commit gives 99,664 cells and 29,930 um2 with the SRAMs (12,223 um2 of cells). The outline that 53% utilization gives at 1.4:1 is a core of 284.256 um x 203.040 um (52.5% at the floorplan, with scan flops), in a die of 288.576 um x 207.360 um. The floorplan script derives the outline from the synthesized area, which gives exactly this outline while the RTL stays frozen, and the floorplan check holds it to 1.4:1 and 53%. Later RTL changes need a reason from a report, a review or a failing test.

One change has been made since. Placement run 7 missed the placement target of -49 ps by 31 ps on the ingress register ``snapshot_rb``, whose path started at the tracker's release and crossed the core. The ingress now registers the release (``release_taken``) before it moves the ring's read pointer. Synthesis of the changed RTL gives 100,287 cells and 30,038 um2 with the SRAMs, and the floorplan script gives the same outline. Placement run 10 then met the target (+22.6 ps, ``runs/place_third.rst``).

