Sixth whole sign-off run
========================

Runs 20 and 21 build both revisions again from an empty build folder, after two repairs: the ingress now takes configuration beats during a zero fill, and the delivered constraints time ``test_mode`` instead of holding it by case analysis. Run 20 is the base, ``make synth`` at commit f957709 and ``make final THREADS=13`` at commit f34c2a2. Run 21 is ``make signoff THREADS=13 SIGNOFF_RECORD=--record`` at commit f34c2a2 in the same build folder: the ECO revision on run 20's base, with the base's sign-off run and scripts beside it. Run 22 finished by hand at commit 046132f what run 21 left: the ECO's GDS, its sign-off run and scripts, and the base's sign-off run again. The SRAM views are typical only, so every SRAM path, power and IR figure is an estimate.

Configuration beats held through a zero fill
--------------------------------------------

The ingress parser takes no beat in its ``FILL`` state, in which it writes the zero vectors of a truncated RB. Its ready logic still raised ``s_axis_tready`` there whenever the input register was empty, and the register loads on every ready cycle. The first beat offered during a fill was therefore transferred and then held until the fill ended, up to twelve vectors later, or longer under backpressure. Configuration packets are decoded only when the parser takes them, so a basis load transferred during a fill reached the load register late, and a second load 76 cycles after it found the register still occupied and was dropped. BETA, BETA_INV or CONTROL written during the fill of a DMRS RB missed the update that the lanes started before the fill ended.

The ``FILL`` state now takes and decodes a one-beat configuration packet (``rtl/fhc_ingress.sv``, ``can_take`` and ``config_valid``). Any other beat still waits for the fill to end, as before.

The bench's ``config`` run now goes on with these cases, each after a reset:

- a one-RB symbol packet cut on its header and on data beats 1, 5, 19 and 40, with basis load A offered right after the cut and load B 76 cycles after A's transfer, then a status request and a packet that projects both bins;
- a DMRS RB cut after its snapshot vector while the lanes are busy, with BETA = 32768 and BETA_INV = 131071 written during its fill, and a second update of the same bin;
- the same fill with CONTROL = 0 written in it, and a status request 2,000 cycles later.

A new bench command (``D``) bounds the transfer of the next beat, counted from the first symbol header since the lanes were idle. The bound follows from the lane time and the two vector buffers, and shows that the beat was transferred while its fill still ran. On the RTL before the repair the run fails at the first case::

    ERROR at cycle 81569: input beat 3210 transferred 866 cycles after the symbol header at cycle 80703, beyond the 774 cycles in which its fill surely runs

Copies of each case with the bounds taken out, run on the RTL before the repair, failed on the data: ``load_drops`` = 1 after each of the five cuts, RB 12 projected with the old word of bin 3, all eight beams of bin 1's first RB packet after the swap different from the model's with the new BETA and BETA_INV, and ``updates`` = 1 after CONTROL = 0. These copies were scratch runs and are not kept. On the repaired RTL every run of the bench passes::

    input beat 3210 transferred 78 cycles after the symbol header at cycle 80703, within 774
    input beat 5331 transferred 1999 cycles after the symbol header at cycle 131479, within 2064
    PASS  bench        15 of 15 items passed, 26 s

The design check allows twelve bench runs, and twelve were listed, so the cases joined the ``config`` run rather than a run of their own. Mutants and coverage on the repaired RTL (``signoff run --only lock,design,bench,coverage,mutants -j 3``) pass, with the same two survivors as before.

Registers untimed under case analysis of ``test_mode``
--------------------------------------------------------

The always-open unit gates of the ingress, configuration unit, egress and basis bank take ``~test_mode`` as enable and ``test_mode`` as test enable. The functional constraints held ``test_mode`` at 0 by case analysis outside the flow, and the shift constraints at 1. The kit's ICG cells have a CLK to GCLK arc conditioned on ENA and SE beside an unconditioned one, and with either pin constant OpenSTA takes the condition as decided. A session with the kit's Liberty then clocks the registers behind those gates on the falling edge only (``test_mode`` at 0) or not at all (at 1). The flow and the sign-off runs did not show it: the flow leaves ``test_mode`` switching, and the sign-off timer reads a Liberty without the condition. The hand-off views carried the constraints as they were.

``make gate-timing-cases`` shows the cause on one always-open gate with two registers, in OpenSTA with the kit's SS Liberty as installed:

==============================  ============================  ===========  ===================
``test_mode``                   Setup between the registers   Hold         Endpoints unchecked
==============================  ============================  ===========  ===================
case analysis 0                 no path                       no path      2 of 2
case analysis 1                 no path                       no path      2 of 2
timed input                     +869.3 ps                     +62.6 ps     0
==============================  ============================  ===========  ===================

Both constraint files now time ``test_mode`` as an input, and ``scan_en`` stays under case analysis. The budget took three tries, each a new start of the flow from the netlist:

=================  ========================================  ===========================================================
Commit             ``test_mode`` budget                      Outcome
=================  ========================================  ===========================================================
f957709            0, from the ideal clock, as in the flow    ``signoff run --early``: sdc fails, no port entry and a zero delay
28244be            50% of the period, from the mean arrival   -66 ps at the clock tree, at the enables of the ingress and egress gates
7525482            20%                                        -65 to -73 ps at global route on 104 endpoints, not repaired
f34c2a2            5%                                         met, and ``signoff run --early`` passes
=================  ========================================  ===========================================================

The always-open gates stand high in the tree, about 200 ps before the mean register arrival from which port budgets count, and the ICG's enable setup is 96 ps at SS, so the enable path has little room. At global route the same paths had about 126 ps in hand with no budget at all. ``test_mode`` is static in each mode, so 5% of the period is left for the chip's wire, with a ``[[timing.port]]`` entry of 5% in ``signoff/fhc_slice_common.toml``. The restarts also showed that the floorplan and placement stages did not list the constraints among their inputs, although they time with the copy that the flow carries from synthesis, so a change of the constraints redid only the clock tree on an old placement. They list them now (commit 7525482), and run 20's placement was made with the final constraints.

``scripts/gate_timing.tcl`` counts the endpoints that no clock edge checks, of 12,508 registers in the synthesized netlist and 12,305 in the hand-off netlist (flops and SRAMs, as OpenSTA lists them). "Before" is the constraints of commit 5b4a3fb, "after" those of commit f34c2a2:

================================================  ===========================  ===========================
Netlist and constraints                           Functional mode              Scan shift
================================================  ===========================  ===========================
Run 20's synthesized netlist, before the repair   3,554                        13,359
Run 20's synthesized netlist, after the repair    0                            0
Run 20's hand-off netlist, before the repair      7,737                        25,439
Run 20's hand-off netlist, after the repair       0                            0
================================================  ===========================  ===========================

Base flow
---------

Run 20 synthesized 99,471 cells (run 17: 99,784) and passed the floorplan check at 52.5% utilization. Its global routing stage left -4.2 ps of setup on ``scan_out[10]`` after repair, on the flow's estimate, and its first detailed routing ended with 0 violations. The repair stage found +31.0 ps of setup, +4.5 ps of hold and slew misses of up to 32 ps in the ingress on the extraction, inserted 410 hold buffers, and routed the block again to 0 violations. The Vt swap stage found nothing under 5 ps of hold and swapped no cell::

    Routed figures before the Vt swaps
    worst slack max 30.37
    worst slack min 13.84

``make final`` took 173 minutes at 13 threads from the netlist to the GDS, with two full detailed routings of about an hour each.

Sign-off of the base
--------------------

In run 21 the base's sign-off run took 4 of the 13 threads beside the ECO's build. 27 of its 28 checks pass::

    PASS  slack        36 of 36 items passed, 606 s
    PASS  lvs          7 of 7 items passed, 329 s
    PASS  drc          3 of 3 items passed, 2272 s
    ERROR routing      4 of 5 items passed, 1172 s
            error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 85 STEP 2428 ;; see .../routing/tile17.log
    SIGNOFF FAIL fhc_slice (not signed off): 27 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record

The kernel ended the routing check's OpenROAD tile for lack of memory (``Out of memory: Killed process ... (openroad.bin) ... anon-rss:8390392kB``) while the ECO's detailed router held 36 GB beside it. The base's OOM score had been raised so that the kernel would take the sign-off rather than the ECO. The check is a failure of this run, not a result on the layout. Run 22 ran it again alone once the ECO's router had ended (``signoff run signoff/fhc_slice.toml --only routing -j 2``), and then the base's whole sign-off run (``--record -j 4``), beside the ECO's sign-off::

    PASS  routing      5 of 5 items passed, 929 s
    PASS  drc          3 of 3 items passed, 2655 s
    SIGNOFF PASS fhc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The base's figures, written to ``runs/signoff.csv``: +30.4 ps of setup at SS and +3.5 ps of hold at FF (``s_axis_tdata[145]`` into the ingress input register), 94.6 mW on the workload at TT, and 1.68% of static drop on VDD and 1.23% on VSS. Every project script of the base passes in the same run (``build/signoff/base_checks.txt``):

=================================================  ==========================================================================
Script                                             Outcome
=================================================  ==========================================================================
``make reset-four-state``, ``-bad``                pass, and the slice without reset is caught
``make reset-four-state-netlist``, ``-bad``        pass on the synthesized netlist, and the netlist without reset is caught
``make scan-shift``, ``scan-shift-broken``         pass, 16 chains, 12,286 flops; the cut chain is caught
``make slvt-share``, ``slvt-share-bad``            pass, 14.7% (15,056 of 102,417 cells)
``make clock-tree``                                pass, 346.4 ps and 77.4 ps at SS, 236.9 ps and 57.3 ps at FF
``make check-floorplan``                           pass
``make port-paths``                                least slack 35.5 ps, ``m_axis_tready``
``make gate-timing-cases``, ``gate-timing``        pass, 0 endpoints unchecked in func and in shift
``make sram-gate-bad``                             pass, the forced enable is caught
=================================================  ==========================================================================

The clock tree meets the specification on this base for the first time. The tree scripts are those of runs 16 and 17, which read 369.9 ps and 88.5 ps. Run 20's latest sink is the clock pin of basis SRAM 9 at 346.4 ps, and its latest register is in the lanes at 346.0 ps, where run 17's was an ingress register at 369.9 ps. A probe of every unit's clock pins on the final database (OpenROAD, the functional constraints, the kit's SS Liberty) found a rising arrival at each of them, the latest ingress register at 339.6 ps, so the figure leaves no register out.

ECO revision
------------

Run 21 built the ECO on run 20's base at 9 threads, beside the base's sign-off. At 943 ps the base's extracted routing misses setup on 49 endpoints::

    Routed figures at the start
    worst slack max -6.63
    worst slack min 12.57
    tns max -52.88

The repair on that routing reached +15.59 ps of setup and +15.00 ps of hold with 120 cells new or resized, and the block was routed again to 0 violations. The swap stage found nothing under 5 ps of hold::

    Routed figures before the Vt swaps
    worst slack max 5.60
    worst slack min 13.87

The flow's final report and GDS merge then ran side by side, since the ECO's make had inherited the two jobs of ``make signoff``'s inner make, and the merge read the DEF before the report had written it::

    ERROR: RuntimeError: Unable to open file: .../results/asap7/fhc_slice/eco//6_final.def (errno=2) in Layout.read
    make[1]: *** [Makefile:579: signoff-eco-build] Error 2

Run 21 was stopped there. The ECO's make now runs one job (commit 046132f), and in run 22 ``make eco THREADS=12`` redid only the report and the GDS, since the stamps of the earlier stages matched. The ECO's sign-off and scripts then passed::

    PASS  routing      5 of 5 items passed, 1404 s
    SIGNOFF PASS fhc_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=================================================  ==========================================================================
Script                                             Outcome
=================================================  ==========================================================================
``make eco-touched``, ``eco-touched-bad``          pass, 130 cells (0.13%): 77 added, 20 resized, 23 Vt-swapped, 10 pin-swapped
``make eco-slvt-share``                            pass, 14.7% (15,078 of 102,494 cells)
``make eco-clock-tree``                            pass, 346.5 ps and 77.1 ps at SS, 236.9 ps and 56.9 ps at FF
``make port-paths-eco``                            least slack 18.4 ps, ``m_axis_tready``
``make gate-timing-eco``                           pass, 0 endpoints unchecked in func and in shift
=================================================  ==========================================================================

The ECO's figures, written to ``runs/signoff.csv``: +5.6 ps of setup at SS, +4.9 ps of hold at FF (``s_axis_tdata[138]`` into the ingress input register), 97.8 mW on the workload, and 1.74% of static drop on VDD and 1.27% on VSS.

Before and after
----------------

=======================================  ======================  ======================
Figure                                   Runs 17 and 19          Runs 20 to 22
=======================================  ======================  ======================
Synthesized cells                        99,784                  99,471
Base setup at SS, hold at FF             +15.8 ps, +9.6 ps       +30.4 ps, +3.5 ps
ECO setup at SS, hold at FF              +5.5 ps, +13.6 ps       +5.6 ps, +4.9 ps
ECO cells touched                        172 (0.17%)             130 (0.13%)
Insertion delay and skew at SS, base     369.9 ps, 88.5 ps       346.4 ps, 77.4 ps
Timed endpoints in sign-off              42,703                  53,149
Unchecked endpoints, func and shift      7,737 and 25,439        0 and 0
SLVT share, base                         14.8%                   14.7%
Static IR drop, worst rail, base         1.69%                   1.68%
=======================================  ======================  ======================

The unchecked endpoints are counted by ``scripts/gate_timing.tcl`` on run 20's hand-off netlist with the kit's Liberty, with the constraints of commit 5b4a3fb on the left and those of commit f34c2a2 on the right.

Not checked
-----------

- No single ``make signoff`` run passed both revisions. The fix of commit 046132f has not run inside ``make signoff``, and the base's sign-off beside the ECO's router needs more memory than the machine has.
- The route spread between the two routings was not measured on run 20.
- The sign-off DRC ran on 122 of the die's 609 windows, as the command chose them.
- Every SRAM timing path, the SRAM power, the IR drop and the SRAM clock arrivals rest on typical-only views and are estimates.

Continuous integration
----------------------

``.ci/run`` from a fresh clone of commit adfe5b1, with an empty ``HOME`` and an empty build folder, at 15 threads, passed in 788 s: the sign-off part with coverage and mutants in 186 s, global placement in 622 s, ``early`` in 100 s and detailed placement in 162 s.
