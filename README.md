# Weyburn-FHC slice

`fhc_slice` is the uplink beamspace fronthaul compressor slice of a 32T32R radio unit, in ASAP7 at 1.02 GHz. It takes one eighth of a 100 MHz, 30 kHz carrier (up to 35 resource blocks) for 32 antennas on a 256-bit AXI4-Stream input, projects every subcarrier onto eight tracked beams with three complex multiply lanes, and packs each beam's resource block as 9-bit mantissas under a 4-bit block exponent onto a 64-bit AXI4-Stream output. A single-lane tracker updates each bin's basis by recursive least-squares subspace tracking on the DMRS symbols. The block is one flat level with 19 SRAMs.

![Slice layout](runs/layout.png)

This revision is not signed off. The RTL was frozen at commit 3d500d5 and changed once since, at commit 5d0fe4f, to register the tracker's snapshot release in the ingress (`doc/plan.rst`, RTL freeze). Rows marked run 10 to 12 come from that RTL, rows marked run 7 or 9 from the frozen one. Run 12 has the planned clock trunk (commit d76f23b). It is routed to GDS with 27 router markers left, and its whole sign-off run had not finished at the time of these figures. The picture shows the clock tree database of run 9.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | not run on a routed database yet; lock, design, bench, coverage and mutants pass | `signoff run --only` on commit 5d0fe4f |
| Throughput | 64 cycles a vector (locked), 86 at three lanes | 85.96 cycles a vector, sustained over 1,680 vectors with headers and swaps | bench run `workload` |
| Tracker update | 990 cycles | 910 cycles | every bench run that updates |
| Coverage | 90% of lines and branches | passes, one exclusion | `signoff run --only coverage` on commit 5d0fe4f |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | `signoff run --only mutants` on commit 5d0fe4f |
| Lanes | 3 to 5, nearest 50,000 cells | 3 | `runs/synth_first.rst` |
| Cells | about 50,000 planned, 100,000 locked ceiling | 100,287 synthesized, 103,281 placed | run 10 |
| Setup at SS, 0.980 ns, placed | within 49 ps (5% of the period) | +22.6 ps, before repair | run 10, `runs/place_third.rst` |
| Setup at SS after the tree and at global route | 0 | +1.1 ps and +8.2 ps after repair | run 12 |
| Hold at FF after global route | 0, with 15 ps margin in the flow | met within the margin after 5,750 + 574 hold buffers | run 12 |
| Global route overflow | 0 | 0 | run 12 |
| Detailed route | no markers | 27 `Rect Only` markers, all on double-width trunk nets at pins | run 12, `runs/route_second.rst` |
| SLVT share | 25% at most | 12.9% after the clock tree | run 9, `scripts/slvt_share.tcl` |
| Outline | 1.4:1 at 53% | 284.256 x 203.040 um core, 52.7% at floorplan | run 10, floorplan check |
| Scan | 16 balanced chains | 16 chains of 768 or 769 flops, synchronizer mid-chain; shift simulation passes on the placed netlist | run 7, `make scan-shift` |
| Reset | no control output unknown after reset | passes at the 8-cycle minimum, fails without reset | `make reset-four-state` |
| Insertion delay | 350 ps | 450.9 ps at SS, 302.7 ps at FF, on placement parasitics before repair | run 12, `scripts/clock_tree.tcl` |
| Skew | 80 ps | 114.0 ps at SS, 83.9 ps at FF, as above | run 12, `scripts/clock_tree.tcl` |
| IR drop | 3% per rail | not run yet, feed points set in the configuration | |
| 1.06 GHz ECO revision | within 3% of instances | not started | |

## What is closed

- The specification, the reference model, the RTL at full size, the self-checking bench (12 runs), coverage and mutants.
- The flow from synthesis through detailed routing: floorplan, macro and pin placement, power grid to M9, scan replacement and stitching, placement, the planned clock trunk from the southwest pin with the unit trees balanced behind their gates and the SRAM clock pins fed from their gates, repair at both corners, and routing with no global-route overflow.
- Placed setup at SS within 5% of the period (+22.6 ps, run 10), after the RTL change that registers the snapshot release.
- The project's own checks: the floorplan and scan check, the scan shift simulation, the four-state reset simulation, the SLVT share and the insertion delay and skew script. Each was seen to fail on a bad input or a failing design.
- RTL freeze at commit 3d500d5, with one change since (`doc/plan.rst`, RTL freeze).

## What is open

Every open item stands in `signoff/pending` with its figure.

- The clock tree misses insertion delay and skew at SS (`clock_insertion_delay`, `clock_skew`), 450.9 ps and 114.0 ps on run 12, against 539.1 ps and 187.2 ps for the stock tree of run 9. The trunk reaches the gates at 160 to 230 ps, where the plan has 95, and the tracker's tree takes about 190 ps below its gate. Design review finding R8 is therefore not closed (`runs/clock_tree_second.rst`).
- Run 12's detailed route left 27 markers, all where a double-width trunk wire on M4 or M5 meets a pin. The flow now keeps those layers at their default width, which takes effect from the next tree.
- The GDS, the whole sign-off run in both modes at every corner, IR drop, power, DRC and LVS, the scan shift on the final netlist, the hand-off views (`make views`, written but not yet run) and `make signoff` from a clean checkout are still to be made. Run 9 was stopped in detailed routing (`runs/route_first.rst`). Run 12 has a GDS, and its sign-off run had been started but had not finished.
- The locked throughput goal of 64 cycles assumes four lanes. The first synthesis counted 124,583 cells at four lanes, so the plan's rule set three lanes, which gives 86 cycles. The goal stays in `signoff/pending` as misstated by the limit.
- The 1.06 GHz ECO revision has not been started.
- CI took 36 minutes on the last landing, against an aim of 20. Mutants take about 9 minutes of it, and synthesis and placement most of the rest.

## Known weaknesses

- Four mutants survive, within the bars of the mutants check: a carry bit of the tracker's scaling adder, an extra correlation read while the tracker's sequencer stalls (its data are not used), the SRAM chip enable in scan shift (the bench holds `scan_en` low), and the ingress branch at `rtl/fhc_ingress.sv` line 262 that sets the next subcarrier in the discard state. The last one cannot change an output by reasoning, since the fill flag it would act on is never set in that state, but the command's proof did not finish and it stays a survivor.
- Two coverage points are not reached: the default arm of the tracker sequencer's phase case, which no phase code reaches, and the saturation of a status counter, which needs 65,535 events.
- The basis bank holds a swap while a bin has writes queued. The window is a few cycles wide, and no bench run places a swap in it.
- The cell count is twice the plan. The ingress vector buffers, the lanes' antenna multiplexers and the tracker's operand registers take most of the excess (`runs/synth_first.rst`).
- The four-state reset simulation runs on the RTL, where an unknown condition takes the else branch, so it is optimistic about unknowns.
- SRAM timing rests on the typical-only fakeram views, so every SRAM path figure is an estimate.

## Documents

- `doc/plan.rst`: the specification: arithmetic, units, memories, floorplan, clocking, power and timing.
- `doc/interface.rst`: ports, packets, registers, ordering and reset, enough to verify the slice from.
- `doc/design_review.rst`: the review findings and the runs that cover them.
- `runs/`: the table of runs and a record of each run that decided something.

## Building and testing

You need the `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/fhc_slice.toml --only lock,design,bench,coverage,mutants`, the model's own tests, the flow through placement, `signoff run --early` on the placed database, and the floorplan and scan check on it, together with the check's run on a spoilt database.

Other targets:

| Target | What it does |
|---|---|
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model` | runs the model's self-test and the fixed- against floating-point tracking test |
| `make synth`, `floorplan`, `place-global`, `place`, `cts`, `route`, `final` | the flow, stage by stage, in `build/flow`, to GDS |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make scan-shift`, `make scan-shift-broken` | scan shift through every chain of the final netlist, and the same on a cut chain |
| `make reset-four-state`, `make reset-four-state-bad` | four-state reset simulation in Icarus, and the same without reset |
| `make slvt-share`, `make clock-tree` | SLVT share, and insertion delay and skew at SS and FF, on the final database |
| `make signoff` | everything to GDS, then `signoff run` and the project's scripts, with a summary in `build/signoff/summary.txt` |

`build/` may be a link to a cache folder. Every stage is redone when the content of its inputs changes.
