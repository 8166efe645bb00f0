First placements
================

Runs 2 to 5 took the whole slice at three lanes through synthesis, floorplan, power grid, scan flop replacement, global placement with scan stitching, resizing and detailed placement, at 0.980 ns. The figures below were read from each run's database with ``report_worst_slack`` and ``report_tns`` at the slow corner with placement parasitics, after the functional SDC (ideal clock, 5% OCV, 10% on the SRAMs, 30 ps uncertainty). These figures leave out the registers behind four always-enabled clock gates, which the last section counts in for run 5.

========  =======================================================  ========  ========  ==============  =========
Run       RTL                                                      WNS (ps)  TNS (ns)  Failing paths   SLVT
========  =======================================================  ========  ========  ==============  =========
2         first three-lane RTL                                     -5,615    -58.4     not counted     not read
3         lanes reworked, ingress and tracker pipelined            -427      -20.0     81              not read
4         ring read data registered (d536344, lanes in progress)   +74       0         0               12.9%
5         3fca9b2                                                  -88       -0.70     17              15.3%
========  =======================================================  ========  ========  ==============  =========

Run 2
-----

Detailed placement reported a worst slack of -5.6 ns on one net::

   u_basis_bank/_6766_/Y (NOR2x1_ASAP7_75t_R)   cap 10.58   slew 54949.67   delay 59.29
   u_basis_bank/place20957/Y (BUFx2_ASAP7_75t_L) slew 1512.43  delay 5999.79
   u_basis_bank/g_sram[2].u_sram.u_ram/ce_in (fakeram_256x64)   slack -5614.65

A slew of 55 ns from a 10.6 fF load lies far outside the cell's table, so the figure is an extrapolation and not a real path. The net did not return in run 3, which had a new netlist, and its cause was not isolated.

Run 3
-----

All 81 failing endpoints but 5 were DMRS ring reads::

   u_ingress -> u_tracker   76 endpoints  worst -427.2
     u_ingress/g_ring[0].u_sram.u_ram/rd_out[25] -> u_tracker/u_sequencer.ring_buffer[0][25]$_DFFE_PP_/D
   u_tracker -> u_tracker    5 endpoints  worst  -28.1

The ring SRAMs stand at the north edge, and their read data crossed 640 ps of wire to the ingress multiplexer and on to the tracker's snapshot buffer within one cycle. The fix went into the RTL: the ingress now registers the multiplexed word beside the ring, and the tracker counts two reads in flight. The update time stayed at 910 cycles, because the tracker prefetches the snapshot.

Run 4
-----

With the ring read registered, no endpoint failed: a worst slack of +74 ps after detailed placement, hold -3.6 ps at the fast corner before any hold repair, 54% utilization over 31,165 um2, and 12.9% SLVT cells. The lanes' RTL was still being reworked when this run synthesized, so run 4 matches no commit.

Run 5
-----

Run 5 is the placement of commit 3fca9b2, the RTL that the bench passes. It misses by 88 ps::

   u_tracker -> u_tracker   17 endpoints  worst -88.2
     u_tracker/u_sequencer.selected[20]$_DFFE_PP_/QN -> u_tracker/u_sequencer.correlation_word[6]$_DFFE_PP_/D

The path runs from the sequencer's selected operation through its operand-ready condition to the stall signal, which enables the 128-bit correlation word register and the operation registers. The stall net fans out through two buffer levels (26 loads), and one gate drives 27 fF of wire into the far end of the register. The same endpoints missed by 28 ps in run 3 and passed in run 4, so placement alone moves them by about 100 ps. The fix belongs in the RTL: take the correlation word into a register whose enable does not depend on the stall, or compute the ready condition a cycle early. It has not been made yet. Hold was -2.5 ps at the fast corner before hold repair, with 94,706 placed cells, 31,101 um2 and 54% utilization.

Not run: clock tree, routing, and any check at the fast corner after repair.

Endpoints the flow did not time
-------------------------------

The ingress, the configuration unit, the egress and the basis bank pass their clock through an ICG whose enable is tied high, so that every register sits one gate below the root. OpenSTA takes an ICG with its enable held at 1 to pass no rising edge, so the flow left the registers behind those four gates untimed: 7,353 unconstrained endpoints, the stream ports among them. The figures in the table above, read the same way, cover only the other units. Run 5 was read again with the enable pins of those four gates disconnected, which lets the clock through::

   worst slack max -809.66
   tns max -455839.91
   u_lanes -> u_ingress         1019 endpoints  worst -809.7  u_lanes/issuing -> u_ingress/vector_data[93]
   u_ingress -> u_ingress        173 endpoints  worst -599.7  u_ingress/read_data_bank[0] -> u_ingress/ring_read_data[26]
   u_config -> u_config          280 endpoints  worst -341.7  u_config/status_valid -> u_config/snapshot_words[64]
   u_quantizer -> u_basis_bank     4 endpoints  worst -122.5
   u_tracker -> u_tracker         17 endpoints  worst  -88.2
   u_basis_bank -> u_lanes        13 endpoints  worst  -60.7

Every one of the large misses is a wide register whose enable comes from a strobe in another place: the lanes' vector strobe loads 1,024-bit vector buffers in the ingress, the ring read select loads the 128-bit ring read register, and a status request loads the status snapshot. None of them was ever repaired, because the flow could not see them. The next run needs an enable on those four gates that the timer does not take as a constant, and then register-level fixes of these enables, before the placement figure means anything. The sign-off command times these registers itself, so its results are not affected.
