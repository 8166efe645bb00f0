Fifth whole sign-off run
========================

Run 17 builds both revisions from an empty build folder on a new machine and signs them off. The stages up to the repair stage's second routing ran as ``make route THREADS=12`` at commit 8382a82, and ``make signoff THREADS=12 SIGNOFF_RECORD=--record`` at commit a670191 took the rest, from the new Vt swap stage to the ECO revision, the two sign-off runs and the project's scripts. The flow files of those stages are the same at both commits. The ECO script's comment was completed at commit f1a08b4 while the base's fill stage ran, before the ECO started. The SRAM views are typical only, so every SRAM path, power and IR figure is an estimate.

The last hold miss
------------------

Run 17 repeats run 16 up to the repair stage's second routing: the same 99,784 synthesized cells, +16.2 ps of setup and -3.5 ps of hold on the first routing, 513 hold buffers in the repair stage, and after the second routing the same single miss of -4.9 ps at FF on the reorder SRAM's data input ``wd_in[139]``. The path runs from ``u_lanes/beam_data[139]`` through its buffers, and routing the block again took 30.6 ps from it (``runs/route_spread.rst`` measured that spread on run 16; it was not measured again on run 17).

The three threshold-voltage flavours of an ASAP7 cell share the footprint and the pins, so a slower flavour adds delay without touching a wire. A new stage (``flow/route_swap.tcl`` with the procedures in ``flow/vt_swap.tcl``) extracts the final routing, lists every path with less than 5 ps of hold, and swaps its cells one step slower, nearest the endpoint first, as long as the setup slack through each cell stays above 10 ps::

    Routed figures before the Vt swaps
    worst slack max 15.85
    worst slack min -4.92
    Vt swap round 1: 1 endpoints under 5 ps of hold
      u_quantizer/place14679: BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R, setup through it 672.2 ps
    Vt swap round 2: 1 endpoints under 5 ps of hold
      u_quantizer/wire23809: BUFx2_ASAP7_75t_SL to BUFx2_ASAP7_75t_L, setup through it 453.8 ps
    Vt swap round 3: 1 endpoints under 5 ps of hold
      u_lanes/beam_data[139]$_DFFE_PP_: SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, setup through it 425.4 ps
    Vt swap round 4: 0 endpoints under 5 ps of hold
    Routed figures after the Vt swaps
    worst slack max 15.85
    worst slack min 9.59

Three cells changed flavour and no cell, wire or pin moved.

Extraction dropped routed shapes
--------------------------------

The sign-off run of this base (``build/signoff/full.log``) passed hold, and with it every timing item, but three checks that run 16 had passed now failed::

    FAIL  lvs          6 of 7 items passed, 334 s
            fail gds/wires: 10 wires, vias or pins of the database are missing from the GDS: on M2 at 248.514 44.235 um, on M2 at 272.454 70.857 um, ...
    FAIL  drc          2 of 7 items passed, 1004 s
            fail rule/M2.S.6: 527 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
            fail rule/M3.S.6: 3253 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
            fail rule/V1.M2.EN.2: 36953 of 'enclosure of V1 by M2 on one side : 5nm' ...
            fail rule/V1.S.3: 14 of 'Min. corner-to-corner spacing between two V1 instances ...
    FAIL  routing      4 of 18 items passed, 1548 s
            fail rules/Corner_Spacing/M3: 8063 in .../routing/violations.txt: ...
            fail rules/Lef58EolKeepOut/M3: 9 in .../routing/violations.txt: ...

The swap stage was the only change after the routing, and it extracted the routing with OpenRCX and wrote its database in the same session. Extraction rewrites the wire encoding of every net, and the written database held none of the 175,921 patch rectangles that the detailed router had added to end and enclose its wires. The missing patches are the corner-spacing, enclosure and end-of-line errors, and the GDS lost 10 M2 shapes with them.

The swaps are now chosen in the extracting session and written to a list (``5_4_route_swap.txt``, three lines here), and a second session applies the list to the database as it was routed, which was never extracted (``flow/route_swap_apply.tcl``). The ECO's swap stage is split the same way (``eco/timing_eco_swap.tcl`` and ``eco/timing_eco_swap_apply.tcl``). The base was rebuilt from the routing with the split stage, with the same three swaps, and the three checks were run on it alone (``signoff run signoff/fhc_slice.toml --only routing,drc,lvs -j 12``)::

    PASS  lvs          7 of 7 items passed, 241 s
    PASS  drc          3 of 3 items passed, 765 s
    PASS  routing      5 of 5 items passed, 776 s

Outcome
-------

Run 19 is ``make signoff THREADS=12 SIGNOFF_RECORD=--record`` at commit 051c075, in the checkout whose build folder held run 17 and the rebuilt base. It found the inputs of every base stage unchanged and rebuilt the ECO (71 minutes, ``runs/eco_second.rst``), then ran both sign-off configurations and the project's scripts (63 minutes). Both runs give SIGNOFF PASS::

    PASS  slack        36 of 36 items passed, 564 s
    PASS  lvs          7 of 7 items passed, 408 s
    PASS  drc          3 of 3 items passed, 1073 s
    PASS  rtl          7 of 7 items passed, 1149 s
    PASS  routing      5 of 5 items passed, 1590 s
    SIGNOFF PASS fhc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fhc_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The base's figures, written to ``runs/signoff.csv`` by ``--record``, are +15.8 ps of setup and +9.6 ps of hold on the extraction, 94.9 mW on the workload and 1.69% of static drop on the worst rail (VDD, at the egress buffer). The record item reads "not applicable" because the command writes the figures and compares none of them.

Project scripts, in the same run (``build/signoff/summary.txt``):

=================================================  ==========================================================================
Script                                             Outcome
=================================================  ==========================================================================
``make scan-shift``, ``scan-shift-broken``         pass, 16 chains of 767 or 768 flops; the cut chain is caught
``make reset-four-state`` and ``-bad``             pass, and the slice without reset is caught
``make reset-four-state-netlist`` and ``-bad``     pass on the synthesized netlist, and the netlist without reset is caught
``make slvt-share``, ``slvt-share-bad``            pass, 14.8% (15,237 of 103,052 cells)
``make clock-tree``                                fail, 369.9 ps and 88.5 ps at SS; pass, 243.6 ps and 54.3 ps at FF
``make check-floorplan``                           pass
``make eco-touched``, ``eco-touched-bad``          pass, 172 cells (0.17%); the spoilt list is caught
``make eco-slvt-share``                            pass, 14.8% (15,234 of 103,206 cells)
``make sram-gate-bad``                             pass, the forced enable is caught
=================================================  ==========================================================================

``make eco-clock-tree``, ``make port-paths`` and ``make port-paths-eco`` were added to the flow during run 19 and run by hand on its databases, so they are not in its summary. The ECO's tree reads 368.6 ps and 87.6 ps at SS.

Before and after
----------------

=======================================  ======================  ======================
Figure                                   Run 16                  Run 17, signed off in run 19
=======================================  ======================  ======================
Synthesized cells                        99,784                  99,784
First routing, setup and hold            +16.2 ps, -3.5 ps       +16.2 ps, -3.5 ps
Repair stage hold buffers                513                     513
Second routing, setup and hold           +15.8 ps, -4.9 ps       +15.8 ps, -4.9 ps
Vt swaps on the final routing            none                    3 cells
Final setup at SS                        +15.8 ps                +15.8 ps
Final hold at FF                         -4.9 ps, 1 endpoint     +9.6 ps
Insertion delay and skew at SS           369.9 ps, 88.5 ps       369.9 ps, 88.5 ps
SLVT share                               14.8% (15,238 cells)    14.8% (15,237 cells)
Static IR drop, worst rail               1.69%                   1.69%
Sign-off                                 SIGNOFF FAIL            SIGNOFF PASS
=======================================  ======================  ======================

Not checked
-----------

- ``make signoff`` did not run from an empty build folder in one go. The routing of run 17 was built from an empty folder at commit 8382a82, and the inputs of those stages are the same at commit 051c075.
- The route spread between the two routings was measured on run 16 only.
- The sign-off DRC ran on 122 of the die's 609 windows, as the command chose them.
- Every SRAM timing path, the SRAM power, the IR drop and the SRAM clock arrivals rest on typical-only views and are estimates.

Release runs
------------

After run 19, ``signoff run --release`` ran on each revision's databases in the same checkout, with the records of run 19 in ``runs/signoff.csv`` (the base at 8 jobs, the ECO at 6, side by side). The release bars add the record comparison, which both pass::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS fhc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fhc_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The clock tree rows are the project's own and are not judged by the command, so the release goes on from these databases with the design not signed off, as the specification allows for a target that three well-founded attempts have missed.
