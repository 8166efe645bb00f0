Second timing ECO for 1.06 GHz
==============================

The second ECO round works on run 17's final base database at 943 ps with ``eco/timing_eco.tcl``, ``eco/timing_eco_route.tcl`` and the swap stage of ``eco/timing_eco_swap.tcl`` and ``eco/timing_eco_swap_apply.tcl``. It ran twice at 12 threads. Run 18 was made on the first build of run 17's base, whose swap stage had lost routed shapes (``runs/signoff_fifth.rst``), and run 19 on the base rebuilt with that fault removed, inside ``make signoff THREADS=12 SIGNOFF_RECORD=--record``. Both runs gave the same repair, the same routing result and the same swap, line for line. The SRAM views are typical only, so every SRAM path, power and IR figure is an estimate.

Paths of the round
------------------

At 943 ps the base's extracted routing misses setup on 57 endpoints, and hold holds at +8.9 ps::

    Routed figures at the start
    worst slack max -21.15
    worst slack min 8.95
    tns max -27.22

The failing paths fall in three groups, named in the script's comment: the ingress snapshot RB register (``u_ingress/snapshot_rb``, -21.2 ps), the tracker lane's operand registers (``operand_a`` and ``operand_b``, -2.9 ps), and the basis bank's entry registers (``entry_data``, -0.5 ps). Each is a path of the base that had less than 37 ps of slack at 980 ps, so the 37 ps taken off the period leaves it short. Every one ends at a frozen register, and the cells between the registers may be sized, swapped and buffered.

Repair and routing
------------------

Setup is repaired by sizing and pin swaps with a 15 ps margin, then hold with the same margin, both on the start's extracted routing::

    [INFO RSZ-0094] Found 57 endpoints with setup violations.
        final |       0 |      13 |        0 |      0 |     8 |    +0.0% |   15.046 |        0.0 |        0.0 |      0 | u_tracker/u_lane.operand_a_im\[31\]$_DFFE_P
    [INFO RSZ-0051] Resized 13 instances: 13 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0043] Swapped pins on 8 instances.
    [INFO RSZ-0046] Found 154 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 154 hold buffers.
    Routed figures after repair, on the start's routing
    worst slack max 15.05
    worst slack min 15.00

The second session routes the block again (wiring removed from 104,805 nets) and reaches 0 markers in its 9th pass. On the new routing setup moved by 17.7 ps, to -2.69 ps, and hold by 1.4 ps, to +13.63 ps. The setup miss is a basis bank path whose buffer ``u_basis_bank/place12059`` the router's new wire made slower. The swap stage then works on the extracted new routing and swaps that one buffer to the faster flavour, with 110 ps of hold through it::

    Vt swap round 1: 1 endpoints under 5 ps of setup
      u_basis_bank/place12059: BUFx10_ASAP7_75t_L to BUFx10_ASAP7_75t_SL, hold through it 110.2 ps
    Routed figures after the Vt swaps
    worst slack max 5.55
    worst slack min 13.63

The swap is applied in a session of its own to the routed database that was never extracted, so the router's patch shapes stay in the GDS.

Cells touched
-------------

``make eco-touched`` compares every standard cell of the ECO's final database with the base's, by name, master, location and the nets on its input pins:

======================  ===========  =========================================================
Kind                    Cells        Notes
======================  ===========  =========================================================
Added                   154          hold buffers
Removed                 0
Resized                 10           setup repair (13 resize moves)
Vt-swapped              1            ``u_basis_bank/place12059``, the swap stage
Moved                   0
Pins swapped            7            setup repair (8 pin swaps, one of them on a resized cell)
Total                   172          0.17% of the base's 103,058 cells, against 3%
======================  ===========  =========================================================

This is the only round, so the round's count is also the total. ``make eco-touched-bad`` spoils the list (one cell in twenty resized, the inputs of another swapped) and the count fails at 9.12%, as it must. Pin swaps were first left out of the count, which compared only masters and locations. They are now counted, because a swap of input nets rewires the cell.

Port budgets at 943 ps
----------------------

``make port-paths-eco`` reports the worst path of each port group at SS on the ECO's extraction. The external delay lines give the budgets of 377 ps at the west edge and 472 ps at the east edge (40% and 50% of 943 ps)::

    Port paths: worst west stream inputs path, slack 267.6 ps
     377.2  734.9 ^ input external delay
    Port paths: worst west ready output path, slack 197.5 ps
    -377.2  893.5   output external delay
    Port paths: worst east stream outputs path, slack 214.8 ps
    -471.5  799.2   output external delay
    Port paths: worst east ready input path, slack 30.4 ps
     471.5  829.2 v input external delay

The least slack, 30.4 ps, is on ``m_axis_tready`` into the egress output register ``u_egress/m_axis_tdata[6]``, through six cells. The base reads 48.4 ps on the same path at 980 ps (``make port-paths``).

Clock tree
----------

``make eco-clock-tree`` reads the ECO's tree on its extraction. Its cells and connections are those of the base, which the frozen check confirms, but the second routing rerouted the clock nets on their assigned layers, and the figures moved by up to 1.3 ps:

=======  ======================  ======================
Corner   Base (run 17)           ECO (run 19)
=======  ======================  ======================
SS       369.9 ps, 88.5 ps skew  368.6 ps, 87.6 ps skew
FF       243.6 ps, 54.3 ps skew  243.9 ps, 54.9 ps skew
=======  ======================  ======================

Result
------

Run 18's sign-off on the first base passed timing, equivalence, the rtl check and the frozen table, and failed DRC, routing and LVS on 15 M2 shapes missing from the GDS and 36,863 via enclosure and 3,841 corner-spacing errors. Those came from the base and from the ECO's own swap stage, which extracted the routing and wrote that database in one session. The split swap stage removed them.

Run 19's ``signoff run signoff/fhc_slice_eco.toml -j 12 --record``::

    PASS  frozen       6 of 6 items passed, 263 s
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    PASS  routing      5 of 5 items passed
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS fhc_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen table finds 0 changes to ports, logic, clock tree, pins, pin order and outline, and the period goal reads 0.943 ns. The ECO draws 98.1 mW on the workload at TT and drops 1.75% on its worst rail (estimates, typical-only SRAM views). ``make eco-slvt-share`` reads 14.8% (15,234 of 103,206 cells). The four pending rows of the ECO (setup, the rtl check's registers and macros, and the record) were removed before the run, as run 18 had shown that nothing failed under them.

=======================================  ======================  ======================
Figure                                   Run 15, on run 14       Run 19, on run 17
=======================================  ======================  ======================
Setup at the start (943 ps)              -30.2 ps, 7 endpoints   -21.2 ps, 57 endpoints
Hold at the start                        -4.6 ps                 +8.9 ps
Resized, pin-swapped, buffered           11, 4, 81               10, 7, 154
Setup after routing again                -5.1 ps                 -2.7 ps
Vt swaps after routing                   none                    1
Final setup at SS                        -5.1 ps                 +5.5 ps
Final hold at FF                         met                     +13.6 ps
Cells touched                            92, 0.09%               172, 0.17%
Insertion delay and skew at SS           443.2 ps, 126.7 ps      368.6 ps, 87.6 ps
Sign-off                                 SIGNOFF FAIL            SIGNOFF PASS
=======================================  ======================  ======================

Not checked
-----------

- Run 15's count of 92 cells left pin swaps out; its 4 pin-swapped cells were not counted again.
- The clock nets are routed again with every other net, so the tree's delays moved by up to 1.3 ps although its cells did not. Keeping their wires would need the router to keep routed nets, which left markers it could not move on this block (``flow/routed_eco.tcl``).
- ``make eco-clock-tree`` and the port path reports ran by hand on run 19's databases, after its sign-off runs.
- The equivalence and rtl checks compare only with ``scan_en`` and ``test_mode`` low, and 4 of 39,040 compare points rest on random runs.
