First routing
=============

Run 9 continues from the clock tree of ``clock_tree_first.rst`` (RTL of commit 3d500d5, flow of commit dbf2f15, 10 threads).

Global route
------------

Global routing on M2 to M7 with the platform's 0.25 layer adjustment needed 9 extra iterations to remove overflow and ended with none::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Total          6872037       1480004           21.54%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1043387 um

Repair on global-route parasitics then found 412 setup endpoints, all into SRAMs of basis copy B and the reorder SRAM, and closed them (+0.16 ps). Hold repair at both corners found 915 endpoints and added 1,171 hold buffers, after which every endpoint met the 15 ps margin::

    final | ... | 0.162 | ... | u_ingress/beat_data\[105\]$_DFFE_PP_/SE
    [INFO RSZ-0032] Inserted 1171 hold buffers.

The hold repair stood at -0.2 ps for about 600 of its 900 iterations, one buffer each, which took 20 minutes. Global routing with its repairs took 43 minutes in all.

Detailed route
--------------

Detailed routing started with no overflow and setup met on global-route parasitics. Its first pass took 37 minutes and 37 GB, and left 36,764 markers, most of them end-of-line keep-out and spacing on M2 and M3, which the later passes work on::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4
    EOL                  0      0   2120      0    444      0    219
    Metal Spacing      112      0    926      0   1669      0    276
    Short                0      1   3343    126    753     14    284
    eolKeepOut           0      0  11742      0   1555      0   1011
    Total wire length = 865418 um.
    Total number of vias = 1170425.

The run was cut by the end of a session in its third pass, and detailed routing was started again from the same global-route database, at 10 threads. The markers after each pass were::

    pass  0: 36,764     pass  5: 31     pass 10: 15
    pass  1:  5,913     pass  6: 28     pass 11: 15
    pass  2:  4,699     pass  7: 27     pass 12: 12
    pass  3:    385     pass  8: 27     pass 13: 12
    pass  4:    101     pass  9: 21

Every marker left at pass 10 is a ``Rect Only`` shape on one of three trunk nets with the double-width rule, where the wide wire meets a pin on M4 or M5: the clock port, the net from the root buffer to the ingress and tracker gates, and a delay net ahead of the basis bank's gate::

    violation type: Rect Only
        srcs: net:clk
        bbox = (3.1680, 0.0960) - (3.1920, 0.1440) on Layer M5
    violation type: Rect Only
        srcs: net:clknet_1_0_0_clk
        bbox = (63.3720, 117.2520) - (63.3960, 117.2880) on Layer M4

Passes 6 to 13 took about three minutes each and removed 19 markers in all, so the remaining 50 passes of the router's limit of 64 would have taken about two and a half hours. The run was stopped at pass 14, after 2 hours 40 minutes, because the machine's memory cannot hold two detailed routes, and run 12 (the registered release and the planned trunk) had reached detailed routing. Run 9 therefore has no GDS and no whole sign-off run.

Two changes follow for the flow: the trunk's rule keeps the wire width of M4 and M5 at the default and doubles only their spacing, so that the wide wire stays on M6 and M7 as the plan has it, and detailed routing stops after 20 passes, leaving any last markers to the ECO.

What was not checked
--------------------

Timing after detailed routing, extracted parasitics, DRC, LVS, IR drop and power have not been run on run 9.
