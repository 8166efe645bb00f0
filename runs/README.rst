Runs
====

Each row is one run of the flow on the whole slice at 0.980 ns. Slack is at the slow corner (SS, 0.63 V, 100 C) in functional mode, with 5% OCV, the SRAMs' 10% derate, 30 ps setup uncertainty and scan flops. Up to run 8 it is read on placement parasitics with ideal clocks, and hold at the fast corner before any hold repair. Area is the placed design area with the SRAMs. The figures were read from the databases with OpenSTA in OpenROAD, in the session that the record names, except where a note gives the flow's own report.

===  =============================  ==================  =========  ========  =========  ========  ====  ==========  =============================================
Run  RTL                            Stage reached       WNS (ps)   TNS (ns)  Hold       Overflow  DRC   Area (um2)  Record
===  =============================  ==================  =========  ========  =========  ========  ====  ==========  =============================================
1    four lanes                     synthesis           n/a        n/a       n/a        n/a       n/a   32,854 (1)  ``synth_first.rst``
2    three lanes                    detailed place      -5,615     -58.4     not read   n/a       n/a   33,007      ``place_first.rst``
3    lanes reworked                 detailed place      -427       -20.0     not read   n/a       n/a   not read    ``place_first.rst``
4    ring read registered           detailed place      +74        0         -3.6 ps    n/a       n/a   31,165      ``place_first.rst``
5    3fca9b2                        detailed place      -810       -456      -2.5 ps    n/a       n/a   31,101      ``place_first.rst``
6    7f1fe2e                        detailed place      -393       -9.4      not read   n/a       n/a   not read    ``place_second.rst``
7    3d500d5, ingress region        detailed place      -80        -0.17     -10.5 ps   n/a       n/a   not read    ``place_second.rst``
8    trial snapshot read, not kept  detailed place      -100       -0.12     -7.9 ps    n/a       n/a   not read    ``place_second.rst``
9    3d500d5, flow dbf2f15          detailed route (2)  +0.2       0         met (3)    0         n/a   not read    ``clock_tree_first.rst``, ``route_first.rst``
10   release registered             detailed place      +22.6      0         not read   n/a       n/a   30,038 (1)  ``place_third.rst``
11   3d500d5, own trunk (4)         clock tree          not read   not read  not read   n/a       n/a   not read    ``clock_tree_second.rst``
12   5d0fe4f, flow d76f23b          GDS, sign-off       -24.3 (5)  -0.047    +2.4 (5)   0         65    31,623 (6)  ``route_second.rst``, ``signoff_first.rst``
13   5d0fe4f, flow ee92248          GDS, sign-off       +11.6 (5)  0         -16.6 (5)  0         0     31,623 (6)  ``signoff_second.rst``
14   5d0fe4f, flow b343553 (7)      GDS, sign-off       +6.8 (5)   0         -4.6 (5)   0         0     31,640 (6)  ``signoff_third.rst``, ``clock_tree_third.rst``
15   ECO of run 14 at 0.943 ns (8)  GDS, sign-off       -5.1 (5)   -0.005    met (5)    n/a       0     not read    ``eco_first.rst``
16   5d0fe4f, flow dcdf194 (9)      GDS, sign-off       +15.8 (5)  0         -4.9 (5)   0         0     31,660 (6)  ``signoff_fourth.rst``, ``clock_tree_fourth.rst``, ``route_spread.rst``
17   5d0fe4f, flow 8382a82 (10)     GDS, sign-off       +15.8 (5)  0         +9.6 (5)   0         0     31,661 (6)  ``signoff_fifth.rst``
18   ECO of run 17 (11)             GDS, sign-off       +5.5 (5)   0         +13.6 (5)  n/a       (11)  31,672 (6)  ``eco_second.rst``
19   ECO of run 17 (12)             GDS, sign-off       +5.5 (5)   0         +13.6 (5)  n/a       0     31,672 (6)  ``eco_second.rst``, ``signoff_fifth.rst``
20   f957709, flow f34c2a2 (13)     GDS, sign-off       +30.4 (5)  0         +3.5 (5)   0         0     31,603 (6)  ``signoff_sixth.rst``
21   ECO of run 20 (14)             GDS, sign-off       +5.6 (5)   0         +4.9 (5)   n/a       0     31,610 (6)  ``signoff_sixth.rst``
===  =============================  ==================  =========  ========  =========  ========  ====  ==========  =============================================

(1) Synthesized cell area with the SRAMs, from the synthesis report.

(2) Detailed routing of run 9 was stopped at its 14th pass with 12 markers (``route_first.rst``).

(3) Within the flow's 15 ps margin at FF on global-route parasitics, after 7,460 hold buffers at the clock tree and 1,171 at global route. Right after the tree it was -46 ps.

(5) From the whole sign-off run on extracted parasitics, setup at SS and hold at FF. At global route, after repair, run 12 read +8.2 ps and run 13 +31.2 ps of setup, and both met hold within the flow's 15 ps margin. The DRC column adds the command's DRC and routing markers (run 12: 38 and 27).

(6) Cell area plus 17,708 um2 of SRAMs, from the sign-off report: 13,915 um2 of cells in runs 12 and 13, 13,932 um2 in run 14, 13,953 um2 in run 17, 13,964 um2 in the ECO of runs 18 and 19 13,895 um2 in run 20 and 13,902 um2 in its ECO revision.

(7) Run 14 repeats run 13 to detailed routing and then adds the repair stage on the routed database, which routes the block again. Its tree database also served the third clock tree trials (``clock_tree_third.rst``).

(8) Run 15 is the timing ECO of the 1.06 GHz revision on run 14's routed database, ``make eco THREADS=12`` with the ECO scripts of commit 0d2efca.

(9) Run 16 builds the base from synthesis with register names kept, the fourth clock tree (``clock_tree_fourth.rst``) and the registers moved off upper tree nets at the clock tree step. Its ECO at 0.943 ns had not finished when the record was written.

(10) Run 17 routes the base from an empty build folder, ``make route THREADS=12`` at commit 8382a82, with the Vt swap stage on the final routing. Its first final database lost the router's patch shapes in the swap stage and failed DRC, routing and LVS (``signoff_fifth.rst``). The figures are those of the database rebuilt from the same routing with the split swap stage of commit e98bd05, which run 19 signed off.

(11) Run 18 is the ECO at 0.943 ns on run 17's first final database. Timing, equivalence and the frozen check passed, and DRC, routing and LVS failed on the lost shapes that it took over from that base and added in its own swap stage (``eco_second.rst``).

(12) Run 19 is ``make signoff THREADS=12 SIGNOFF_RECORD=--record`` at commit 051c075. It rebuilt the ECO on run 17's rebuilt base and signed off both revisions: SIGNOFF PASS for ``fhc_slice`` and ``fhc_slice_eco``.

(13) Run 20 builds the base from an empty build folder on a new machine, with the ingress repaired and ``test_mode`` timed in both modes: ``make synth`` at commit f957709 and ``make final THREADS=13`` at commit f34c2a2. The flow was started from the netlist four times as the budget of ``test_mode`` was settled (``signoff_sixth.rst``).

(14) Run 21 is ``make signoff THREADS=13 SIGNOFF_RECORD=--record`` at commit f34c2a2 in run 20's build folder: the ECO at 0.943 ns on run 20's base beside the base's sign-off and scripts. The base's routing check was ended by the kernel for lack of memory, and the ECO's GDS merge failed, because the ECO's make had inherited two jobs. Run 22 finished by hand at commit 046132f: ``make eco`` for the ECO's GDS, ``signoff run --record`` on both revisions and the ECO's scripts. The figures of rows 20 and 21 are from run 22's sign-off runs.

(4) Run 11 builds the tree on run 9's placement and stops before repair: 448.6 ps of insertion and 101.5 ps of skew at SS.

Run 9's setup slack is after the repair at global route, on global-route parasitics with the tree propagated. After the tree's own repair it was +1.7 ps.

The slack of runs 2 to 4 leaves out the registers behind the four always-enabled clock gates (ingress, configuration unit, egress and basis bank), which the timer did not clock. Run 5 is given with them, as ``place_first.rst`` explains.

Continuous integration
----------------------

``make ci`` from a fresh clone of commit ff2ba00, with an empty ``HOME`` and an empty build folder, at 4 threads, passed in 54 minutes: design, bench and mutants (mutants alone 508 s), the model's tests, synthesis, floorplan and placement, ``signoff run --early`` on the placed database (placement, exceptions, sdc and constrained pass), and the floorplan and scan check with its spoilt case. The aim of 20 minutes is not met. Coverage joined the CI run at commit a881c78, after that run.

``.ci/run`` from a fresh clone of commit 87b3d03, with an empty ``HOME`` and an empty build folder, at 12 threads, passed in 944 s (15 min 44 s): the sign-off part in 240 s, global placement in 780 s, ``early`` in 94 s and detailed placement in 160 s, side by side as ``build/ci/times.txt`` lists them.

``.ci/run`` from a fresh clone of commit adfe5b1, with an empty ``HOME`` and an empty build folder, at 15 threads, passed in 788 s (13 min 8 s).
