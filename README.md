# Weyburn-FHC slice

`fhc_slice` is the uplink beamspace fronthaul compressor slice of a 32T32R radio unit, in ASAP7 at 1.02 GHz. It takes one eighth of a 100 MHz, 30 kHz carrier (up to 35 resource blocks) for 32 antennas on a 256-bit AXI4-Stream input, projects every subcarrier onto eight tracked beams with three complex multiply lanes, and packs each beam's resource block as 9-bit mantissas under a 4-bit block exponent onto a 64-bit AXI4-Stream output. A single-lane tracker updates each bin's basis by recursive least-squares subspace tracking on the DMRS symbols. The block is one flat level with 19 SRAMs.

![Floorplan of run 17's final base database: SRAMs by function, cells by unit, the clock trunk and the pins by edge](runs/layout_final.png)

The design is not signed off. Both revisions give SIGNOFF PASS (run 19, `make signoff` at commit 051c075), and again with `signoff run --release` on the same databases, and release 1.0 is tagged `v1.0`. The project's clock tree script fails on both revisions, however: the insertion delay and the skew at SS miss the specification's 350 ps and 80 ps after four attempts, and the specification lets the release go on from the best routed databases with that miss listed. The base database is run 17's, routed from an empty build folder with the flow of commit 8382a82 and finished with the split Vt swap stage of commit e98bd05. The 1.06 GHz ECO revision was built on it inside run 19. The RTL was frozen at commit 3d500d5 and changed once since, at commit 5d0fe4f (`doc/plan.rst`, RTL freeze). Each figure below comes from run 19's sign-off of those databases, or from the project's own script that the last column names, unless it names another run. The picture is drawn by `make layout-picture` from the base's final database.

| Target | Limit | Base, 0.980 ns | ECO, 0.943 ns | Run |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks; 29 with `--release` | SIGNOFF PASS, 29 checks; 30 with `--release` | run 19 |
| Throughput | 86 cycles a vector at three lanes | 85.96 cycles a vector over 1,680 vectors with headers and swaps | the same RTL | bench run `workload`, run 19 |
| Tracker update | 990 cycles | 910 cycles | the same RTL | run 19 |
| Coverage | 90% of lines and branches | 99.9% of lines, 99.7% of branches | the same | run 19 |
| Mutants | within the command's bars | 100.0% of all and 85.0% of control; 2 survivors, both in control | the same | run 19 |
| Lanes | 3 to 5, nearest 50,000 cells | 3 | 3 | `runs/synth_first.rst` |
| Cells | 100,000 locked ceiling | 99,784 synthesized, 103,058 routed | 103,212 routed | run 19 |
| Die area | 59,840 um2 | 59,839 um2 (288.576 x 207.360 um) | frozen | run 19 |
| Setup at SS, extracted | 0 | +15.8 ps | +5.5 ps | run 19 |
| Hold at FF, extracted | 0 | +9.6 ps | +13.6 ps | run 19 |
| Port budgets | 40% in at the west, 50% at the east | 392 ps and 490 ps; least slack 48.4 ps | 377 ps and 472 ps; least slack 30.4 ps | `make port-paths`, `port-paths-eco` |
| Slew, capacitance, clock pin slew | Liberty, SDC, 60 ps at TT | pass | pass | run 19 |
| DRC and routing | no class of error beyond a stock block's | pass, 0 router markers | pass, 0 router markers | run 19 |
| LVS | pass | pass (metal traced to pins, the kit has no LVS deck) | pass | run 19 |
| RTL against netlist | rtl and equiv checks | pass (4 of 39,040 points on random runs) | pass, and frozen passes | run 19 |
| ECO cells touched | 3% of the base's cells | | 172 cells, 0.17% | `make eco-touched`, run 19 |
| SLVT share | 25% at most | 14.8% (15,237 of 103,052 cells) | 14.8% (15,234 of 103,206 cells) | `make slvt-share`, `eco-slvt-share` |
| Outline | 1.4:1 at 53% | 284.256 x 203.040 um core, 55.3% routed | frozen | run 16 |
| Scan | 16 balanced chains | 16 chains of 767 or 768 flops; shift simulation passes on the final netlist | the same chains | `make scan-shift`, run 19 |
| Reset | no control output unknown after reset | passes on the RTL and on the synthesized netlist at the 8-cycle minimum, fails without reset | the same RTL | run 19 |
| Insertion delay | 350 ps | 369.9 ps at SS, 243.6 ps at FF | 368.6 ps at SS, 243.9 ps at FF | `make clock-tree`, `eco-clock-tree` |
| Skew | 80 ps | 88.5 ps at SS, 54.3 ps at FF | 87.6 ps at SS, 54.9 ps at FF | `make clock-tree`, `eco-clock-tree` |
| IR drop | 3% per rail | 1.69% on the worst rail (estimate) | 1.75% on the worst rail (estimate) | run 19 |
| Power | | 94.9 mW at TT on the workload, 62.3 mW in the SRAMs with the limits' top-up (estimate) | 98.1 mW at TT, 64.2 mW in the SRAMs (estimate) | run 19 |
| CI | 20 minutes | 15 min 44 s from a clean clone with an empty HOME at 12 threads (15 min 21 s at 6 threads at commit 9a5fadb) | | `.ci/run` at commit 87b3d03 |
| Build time | | 151 min from synthesis to the routed base at 12 threads (run 17); sign-off 27 min | 71 min for the ECO at 12 threads; sign-off 27 min | runs 17 and 19 |

## What is closed

- The specification, the reference model, the RTL at full size, the self-checking bench (12 runs and 5 extra runs with the SRAM checker), coverage and mutants.
- The flow from synthesis to GDS: floorplan, macro and pin placement, power grid to M9, scan replacement and stitching, placement, the clock trunk from the southwest pin on M6 and M7 with the unit trees balanced behind their gates, repair at both corners, routing with no overflow and no router marker, a repair stage on the extracted routing, a Vt swap stage on the final routing, fill and GDS.
- Setup and hold on the extracted routing at every corner in both modes, in both revisions (run 19).
- The 1.06 GHz ECO revision: one round of sizing, pin swaps, hold buffers and one Vt swap on the frozen base, 0.17% of the cells, proved equivalent and signed off (`runs/eco_second.rst`).
- The rtl check, DRC, routing, LVS, crossings, equivalence, gate-level bench runs, slew, capacitance and clock pin slew, the power grid and static IR drop within 3% on both rails (run 19).
- The gated SRAM clocks, in the specification with their rule, reviewed (design review C4 to C6) and asserted by the SRAM checker.
- The project's own checks: the floorplan and scan check, the scan shift simulation, the four-state reset simulation on the RTL and on the synthesized netlist, the SLVT share, the SRAM gate check, the ECO's touched count, the route spread and the insertion delay and skew script. Each was seen to fail on a bad input or a failing design.
- The hand-off views of both revisions (`make views`, built in run 19's checkout).
- CI within its 20-minute aim (15 min 44 s from a clean clone of commit 87b3d03).

## What is open

Every open item stands in `signoff/pending` with its figure.

- The clock tree misses insertion delay and skew at SS (`clock_insertion_delay`, `clock_skew`): 369.9 ps and 88.5 ps on the base, against 350 ps and 80 ps. Four trees have missed: the stock tree (539.1 ps, run 9), the planned trunk (442.7 ps, run 13), SLVT gates and buffers (408.1 ps at the tree stage) and the fourth tree with every upper clock net on M6 and M7 (369.9 ps, `runs/clock_tree_fourth.rst`). The 0.16 um trunk that the plan needs for its 40 ps margin could not be routed (GRT-0228), and a placement region that would have brought the tracker nearer the pin raised placement congestion from 1.09 to 4.11. As the specification allows after three well-founded attempts, no further attempt is made, and the design is not signed off. Design review finding R8 is not closed.
- `make signoff` has not run from an empty build folder in one go. Run 17 routed the base from an empty folder (`make route` at commit 8382a82), its swap stage and final stage were redone at commit e98bd05 after the fault in `runs/signoff_fifth.rst`, and run 19's `make signoff` at commit 051c075 found those stages' inputs unchanged and built the ECO and both sign-off runs on them. The inputs of every stage up to the repair stage are the same at the three commits, and those of the swap, final and ECO stages at the last two.

## Known weaknesses

- Two mutants survive, within the bars of the mutants check: an extra correlation read while the tracker's sequencer stalls (its data are not used), and the ingress branch at `rtl/fhc_ingress.sv` line 262 that sets the next subcarrier in the discard state. The last one cannot change an output by reasoning, since the fill flag it would act on is never set in that state, but the command's proof did not finish and it stays a survivor. The carry bit of the tracker's scaling adder is now caught by the `tracker` run, and the SRAM chip enable in scan shift by the SRAM checker (`tb/fhc_sram_check.sv`), which runs in the extra bench runs only, so it does not count at a release.
- Two coverage points are not reached: the default arm of the tracker sequencer's phase case, which no phase code reaches, and the saturation of a status counter, which needs 65,535 events.
- The basis bank holds a swap while a bin has writes queued. The `swap_skip` run places swaps one cycle before, in and one cycle after that window. The cycle count of the window was measured on the RTL, so a change of the tracker's timing makes the run fail until it is measured again.
- The cell count is twice the plan's first estimate. The ingress vector buffers, the lanes' antenna multiplexers and the tracker's operand registers take most of the excess (`doc/plan.rst`, units).
- The four-state reset simulation also runs on the synthesized netlist with the kit's cell models (`make reset-four-state-netlist`). The kit has models for RVT cells only, so the check renames LVT and SLVT instances to their RVT twins in a copy of the netlist. Resets of 2 and 4 cycles also pass there, so it does not show that the 8-cycle minimum is needed, and the project's SRAM models still take the else branch on an unknown enable.
- SRAM timing and power rest on the typical-only fakeram views, so every SRAM path, power and IR figure is an estimate.
- The sign-off DRC ran on 122 of the die's 609 windows, as the command chose them.
- `runs/signoff.csv` is written by `signoff run --record` and holds the figures of run 19 for both revisions.
- The ECO routes the clock nets again with every other net. Its tree keeps the base's cells and connections, which the frozen check confirms, but its insertion delay and skew differ from the base's by up to 1.3 ps.
- The first ECO's touched count (run 15) left pin swaps out. The count now includes them.

## Documents

- `doc/plan.rst`: the specification: arithmetic, units, memories, floorplan, clocking, power and timing.
- `doc/interface.rst`: ports, packets, registers, ordering and reset, enough to verify the slice from.
- `doc/design_review.rst`: the review findings and the runs that cover them.
- `runs/`: the table of runs and a record of each run that decided something.

## Building and testing

You need the `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/fhc_slice.toml --only lock,design,bench,coverage,mutants`, the model's own tests, the flow through placement, `signoff run --early` on the placed database, and the floorplan and scan check on it, together with the check's run on a spoilt database. The sign-off run, the model tests and the flow run side by side, and `early` runs beside detailed placement. `THREADS` sets the cores for all of them together, and the flow gets a third. `.ci/run` sets it to the machine's core count. Each line of output starts with the name of its part, and `build/ci/times.txt` lists the time and outcome of every part. `make ci` fails when any part fails, after the others have finished.

Other targets:

| Target | What it does |
|---|---|
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model` | runs the model's self-test and the fixed- against floating-point tracking test |
| `make synth`, `floorplan`, `place-global`, `place`, `cts`, `route`, `final` | the flow, stage by stage, in `build/flow`, to GDS |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make scan-shift`, `make scan-shift-broken` | scan shift through every chain of the final netlist, and the same on a cut chain |
| `make reset-four-state`, `make reset-four-state-bad` | four-state reset simulation in Icarus, and the same without reset |
| `make reset-four-state-netlist`, `make reset-four-state-netlist-bad` | the same on the synthesized netlist with the kit's cell models |
| `make sram-gate-bad` | the SRAM checker on a bench that forces a chip enable while its clock gate is closed; passes when the checker reports it |
| `make route-spread`, `make route-spread-bad` | setup and hold of every endpoint before the repair stage and on the final database, compared; and the comparison on a broken slack file |
| `make layout-picture` | the floorplan picture of the final database, `runs/layout_final.png` |
| `make slvt-share`, `make clock-tree` | SLVT share, and insertion delay and skew at SS and FF, on the final database |
| `make views` (`views-base`, `views-eco`) | hand-off views of both revisions: GDS, LEF abstract, Liberty at SS and FF, netlist, SPEF and SDC of both modes, in `build/views/base` and `build/views/eco`. The Liberty views hold `scan_en` low and keep `test_mode` as a timed input. |
| `make eco` | the 1.06 GHz timing ECO on the routed base database, to its own GDS in `build/flow/results/asap7/fhc_slice/eco` |
| `make eco-touched`, `make eco-touched-bad`, `make eco-slvt-share` | cells the ECO added, removed, resized, Vt-swapped, moved or pin-swapped against 3% of the base's cells, the same count on a spoilt list, and the ECO's SLVT share |
| `make eco-clock-tree` | insertion delay and skew at SS and FF on the ECO's final database |
| `make port-paths`, `make port-paths-eco` | the worst path of each port group at SS with its external delay, for each revision |
| `make signoff` | both revisions to GDS, then `signoff run` on `signoff/fhc_slice.toml` and `signoff/fhc_slice_eco.toml` and the project's scripts, with a summary in `build/signoff/summary.txt` |

`build/` may be a link to a cache folder. Every stage is redone when the content of its inputs changes.
