Second routing
==============

Run 12 is the RTL of commit 5d0fe4f (snapshot release registered) with the flow of commit d76f23b (the planned trunk), on the placement of run 10. Its detailed routing was limited to 20 passes on the command line (``DETAILED_ROUTE_END_ITERATION=20``), a setting that commit 5214b48 later put into ``flow/clock_route.mk``. It ran at 12 threads.

Clock tree and global route
---------------------------

``scripts/clock_tree.tcl`` on the tree database, before repair, on placement parasitics::

    slow: FAIL: insertion_delay 450.9 ps, limit 350 ps (slow)
    slow: FAIL: skew 114.0 ps, limit 80 ps (slow)
    fast: PASS: insertion_delay 302.7 ps, limit 350 ps (fast)
    fast: FAIL: skew 83.9 ps, limit 80 ps (fast)

Repair after the tree closed setup (+1.1 ps) and left hold at -26.8 ps after 5,750 hold buffers, against 7,460 on run 9's tree. Global routing ended with no overflow and 1,034,107 um of wire, and its repair met setup (+8.2 ps) and hold within the 15 ps margin after 574 more hold buffers::

    Total          6871595       1469783           21.39%             0 /  0 /  0
    final |       1 |       5 |        4 |      0 |     0 |    +0.0% |    8.189 | ...
    [INFO RSZ-0032] Inserted 574 hold buffers.

Detailed route
--------------

Markers after each pass::

    pass 0: 35,173   pass 2: 3,849   pass 4: 68   pass 6 to 16: 27 to 21
    pass 1:  5,321   pass 3:   201   pass 5: 27   pass 17 to 20: 30 to 27

The 27 markers left are all ``Rect Only`` shapes on four trunk nets with the double-width rule (the clock port, two trunk buffers' nets and the reset synchronizer's branch), the same fault as on run 9. The rule of commit 5214b48 keeps M4 and M5 at their default width and applies from the next tree onward. Detailed routing gave 853,524 um of wire and 1,119,315 vias.

Fill and GDS
------------

Fill, extraction, the final report and the GDS merge finished (``6_final.odb``, ``6_final.spef``, ``6_final.v`` and a 157 MB ``6_final.gds``). The whole sign-off run on them, ``signoff run signoff/fhc_slice.toml -j 12``, was started from a checkout of commit d76f23b and had not finished when this record was written.

What was not checked
--------------------

Timing on extracted parasitics, DRC, LVS, IR drop, power, the scan shift on the final netlist and the hand-off views have not been read on run 12. No layout picture of the routed block has been made yet.
