Design review
=============

The plan was reviewed before any design work by engineers who had no part in it and were given only the requirements and the plan. Each finding below was shown with a concrete failing case. The plan was corrected as the Fix column says, and the last column names the bench run or flow run that shows the finding closed, with its outcome where a run has been made.

Plan
----

.. list-table::
   :header-rows: 1

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The basis swap was taken when the new slot's header was accepted. The ingress runs up to two vectors ahead of the lanes, so the last subcarriers of a slot were projected partly with the new basis, and a late header after an output stall could swap into the wrong slot.
     - serious
     - The new slot is the first header after the strobe with a new slot number. Its first vector carries a tag, and the swap is taken in the cycle the lanes start that vector. Strobe and slot-number mismatches are counted.
     - Bench runs ``slot_swap`` (fresh bins 0 and 1 at a boundary in sustained traffic), ``slot_swap +stall=1`` and ``backpressure`` (output stalls across boundaries), checked against the model beat by beat. They pass.
   * - R2
     - Setting ``LANES`` by cell count can give three lanes and 86 cycles a vector, which misses the locked 64-cycle goal, and 36 RBs would not fit a symbol (432 x 86 = 37,152 > 36,390).
     - serious
     - The slice serves at most 35 RBs, where three lanes fit at 99.3%. ``LANES`` is set by the first count, and the throughput goal follows ceil(256 / ``LANES``).
     - First count 124,583 cells at four lanes, so ``LANES`` = 3 (``runs/synth_first.rst``). Bench run ``workload`` gives 85.96 cycles a vector with 35 RBs and headers. The locked goal of 64 stands in ``signoff/pending`` as misstated for three lanes.
   * - R3
     - Reset is synchronous, and an idle unit's clock gate was closed, so that unit's registers, such as the ring's read pointer, kept their values through reset and the tracker ran on stale slots.
     - serious
     - Every gate's enable includes the internal reset, and the minimum reset length covers the synchronizer, the gates and one edge.
     - Bench run ``reset``: resets in mid-packet with the tracker idle and busy, then a DMRS symbol, checked against the model. It passes. The four-state reset simulation (``make reset-four-state``) passes at the minimum length.
   * - R4
     - The memory table said the tracker writes the copy that it did not read, and the swap section said it writes the shadow copy. Under the table's reading the second update of a bin wrote the active copy under the lanes.
     - moderate
     - The tracker always writes the shadow copy. It reads the shadow copy in place when the bin is fresh, else the active copy.
     - Bench run ``tracker``: several updates of bins 2 and 3 in one slot with projections between them. It passes.
   * - R5
     - The reset synchronizer and the scan pins share the southwest corner, so stitching by location could end a chain on the synchronizer's first stage, which fails the crossings check.
     - moderate
     - The stitcher keeps the synchronizer's stages consecutive in the middle of a chain. The reset crossing has its entry in ``func``. The sign-off command searches crossings in ``func`` alone, because ``shift`` only moves the chains, and an entry for ``shift`` failed run 12's crossings check as matching nothing, so it was removed.
     - Floorplan check on the placed database (stages 197 to 199 of chain 0). Scan shift simulation (``make scan-shift``) passes all 16 chains on the final netlist of run 12. Signoff crossings on run 12 passes with the ``func`` entry alone.
   * - R6
     - With registered handshakes and a synchronous reset, ``s_axis_tready`` was still high in the first cycle of reset, so a beat was accepted and then lost.
     - moderate
     - A three-stage synchronizer whose second stage clears both handshake registers one edge before the rest of the logic resets.
     - Bench run ``reset`` checks that ready and valid are low by the third edge and stay low through reset, and the access in the first cycle after reset ends. It passes.
   * - R7
     - The correlation update needs a second multiply for 1/beta, so it takes 72 cycles on one complex multiplier, not 36.
     - minor
     - A real scaling stage behind the lane's adder applies 1/beta in the same pass.
     - Bench figure ``update_cycles`` is 910, within 990.
   * - R8
     - A stock tree on this die reads about 300 ps in LVT before the 220 um trunk, so insertion came to about 380 ps. Mixed gate levels with a trunk of its own had given 84 ps of skew, over 80.
     - serious
     - A stage-by-stage insertion budget, an SLVT trunk at double spacing on M4 to M7, one level of unit gates for every sink, and synthesis gates only at the leaves. The plan's double width was dropped, because the kit forbids a width at an even multiple of the minimum (DRC of run 12).
     - ``scripts/clock_tree.tcl`` at SS: 539 ps of insertion and 187 ps of skew on the stock tree of run 9 and 449 ps and 102 ps on the planned trunk of run 11, both on placement parasitics, and 433 ps and 112 ps on run 12's extracted routing (294 ps and 82 ps at FF). The fourth tree read 369.9 ps and 88.5 ps on run 17, and 346.4 ps and 77.4 ps on run 20's base, 346.5 ps and 77.1 ps on its ECO revision, within the limits by 3.6 ps and 2.6 ps (``runs/clock_tree_fourth.rst``, ``runs/signoff_sixth.rst``).
   * - R9
     - The sign-off command adds ``power.macro_mw`` to each SRAM's Liberty power, which already counts 2.87 mW at 1.02 GHz, so 3 mW counted about 5.9 mW each. The feed model had been measured at 1.6 W/mm2, while the basis rows reach about 4.3 W/mm2.
     - serious
     - The locked top-up is 0.15 mW, so each SRAM counts 3 mW. The grid has M7 straps over every SRAM and an M8 and M9 mesh, fed at bump sites 40 um apart on each rail, and is designed for 2.5%.
     - The ir and power checks of the first whole sign-off run, on run 12, pass: 1.80% static drop on VDD and 1.23% on VSS. Its power report counts 2.87 to 2.90 mW for 17 SRAMs before the top-up, and 1.33 mW for each correlation SRAM, whose clock the tracker's unit gate stops while the tracker is idle, so the IR figure leaves out about 3.3 mW (``runs/signoff_first.rst``, ``signoff/pending``). The SRAM figures are estimates from typical-only views.
   * - R10
     - P entries are 32 bits, so a 16-bit tracker lane needs two passes for h = P y and for the P update, about 1,027 cycles, over 990. A full 32 x 32 lane would outgrow the tracker's estimate.
     - serious
     - The tracker lane is 32 x 18 bits, with y, g, e and the reciprocal rounded to 18 bits for their products.
     - The model and the RTL agree bit for bit in every bench run that updates. ``update_cycles`` is 910. The tracker synthesizes to 43,344 cells at RTL freeze, well over the planned 17,000 (``runs/synth_first.rst``).
   * - R11
     - The locked ``cells`` of 100,000 is twice the customer's estimate, while the sign-off command already allows 1.5 times the setting.
     - moderate
     - No change. The ceiling is twice the estimate because synthesis settings alone move the count by half. The planned size stays 50,000, and the first count is compared with it.
     - First count 124,583 at four lanes and 99,664 at three lanes at RTL freeze, against 50,000 planned. The size check passes.

Implementation
--------------

.. list-table::
   :header-rows: 1

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - The basis bank chooses the copy of a queued tracker write when the write reaches the SRAM. The tracker reports an update's end one cycle after its last write is accepted, so a swap in the next few cycles could send the last words of the update into the copy that had just become the shadow. A swap between the two writes of a basis load could send both to one copy.
     - serious
     - A bin with a write still queued in the bank, and the bin of a basis load in progress, count as in flight at a swap.
     - Bench run ``swap_skip`` places swaps one cycle before, in and one cycle after the cycle in which the last basis word of an update is queued, and expects the swap skipped and counted in that cycle. It passes. Found by reading the RTL.

Clock tree and SRAM clocks
--------------------------

The fourth clock tree (a wide trunk on M6 and M7, SLVT gates and buffers, and a placement region for the tracker) and the specification of the gated SRAM clocks were reviewed in the same way before the floorplan change was built, by a reviewer who had no part in them and was given only the requirements and the plan.

.. list-table::
   :header-rows: 1

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The tracker region (x = 40 to 180 um from the core's west edge) leaves about 13,260 um2 between the macro rows, while the placed tracker (about 7,300 um2) and the lanes (about 4,550 um2) need 89% of it. The tracker then spills into the stretch between the basis rows, pushes the lanes east of basis copy B, and lengthens the basis reads to the lanes.
     - serious
     - The region was built once on run 14's netlist. Global placement's weighted congestion rose from 1.09 to 4.11 and its wirelength by 20%, so the region is not used and the tracker is left free.
     - Trial placement of the fourth clock tree (``runs/clock_tree_fourth.rst``).
   * - C2
     - With a buffer every 150 um, the 340 um trunk has steps of 150, 150 and 40 um. From the SS Liberty a stage costs about 15 ps plus 0.15 ps a micron, so the trunk takes about 93 ps, not the 80 ps of the budget.
     - moderate
     - The trunk was cut into equal steps of at most 175 um, two steps of about 170 um and about 80 ps. The wide wire could not be routed (C3), and at the minimum width the trunk takes equal steps of at most 125 um, about 0.35 ps a micron and 120 ps, so the budget keeps no margin.
     - Trunk stage arrivals at SS in ``runs/clock_tree_fourth.rst``.
   * - C3
     - Only the trunk had the wide rule, but every clock net above the leaves was balanced as the wide wire. A 150 um upper tree net at minimum width on M6 routes about 24 ps slower than its estimate, a third of the skew limit.
     - serious
     - Every clock net that drives only buffers and gates was first given the wide rule, but global routing did not converge with it, and with the rule on the trunk alone it stopped with GRT-0228 (``runs/clock_tree_fourth.rst``). Every upper clock net is now routed at the minimum width on M6 and M7 and estimated so. Leaf nets are estimated as signal nets.
     - Insertion delay and skew at SS on the extracted routing against the tree stage (``runs/clock_tree_fourth.rst``).
   * - C4
     - The tracker's gate enable was read as busy, reset or test mode, which would leave the correlation SRAMs without edges during the 256-cycle default fill after reset, so the first update of every bin would read an undefined P.
     - serious
     - No change to the design: the fill is the tracker's first job, and the gate is open for every job. The specification now says so.
     - The SRAM checker (``tb/fhc_sram_check.sv``) is active through the fill in the extra bench runs, and the ``reset`` run checks the first updates after reset against the model. Both pass.
   * - C5
     - The reorder SRAM is written by the lanes, not only by the quantizer, so a lane write in a cycle in which the quantizer's gate is closed would be lost.
     - moderate
     - No change to the design: the quantizer's gate is open from the start of every vector that the lanes will write, while any RB is reserved in the ring, and while it packs. The specification now says so.
     - The SRAM checker in the extra bench runs ``sram_workload`` and ``sram_tracker`` passes, and the RB packets match the model.
   * - C6
     - A rule that only asks for a clock edge while chip enable is high does not say which edge. An access launched at the edge at which the unit goes idle would pass a check on the gated clock output and then be taken late or lost.
     - moderate
     - The rule is written per cycle: chip enable high in a cycle requires the gate's enable high in that cycle, so that the edge ending the cycle passes. The checker asserts that the SRAM's clock rises at every edge at which its chip enable is sampled high.
     - ``make sram-gate-bad`` forces the correlation SRAM's enable while the tracker's gate is closed, and the checker reports it.
   * - C7
     - The plan moved the registers hung on upper tree nets at the clock tree step and again after routing. Moved after routing, those nets are timed and repaired with the wrong loads.
     - minor
     - The move is made only at the clock tree step. The routed repair no longer changes the tree.
     - ``runs/route_spread.rst``, and the next run's spread (``make route-spread``).
   * - C8
     - The floorplan drawing was for a 256 x 182 um core, while the frozen core is 284.3 x 203.0 um, so the region and the macro positions could not be checked against it.
     - minor
     - The drawing gives the frozen outline and the macros where the floorplan script places them.
     - Floorplan and scan check (``make check-floorplan``) on every placed database.
