# Weyburn-FHC slice

`fhc_slice` is the uplink beamspace fronthaul compressor slice of a 32T32R radio unit, in ASAP7 at 1.02 GHz. It takes one eighth of a 100 MHz, 30 kHz carrier (up to 35 resource blocks) for 32 antennas on a 256-bit AXI4-Stream input, projects every subcarrier onto eight tracked beams with three complex multiply lanes, and packs each beam's resource block as 9-bit mantissas under a 4-bit block exponent onto a 64-bit AXI4-Stream output. A single-lane tracker updates each bin's basis by recursive least-squares subspace tracking on the DMRS symbols. The block is one flat level with 19 SRAMs.

![Floorplan of run 20's final base database: SRAMs by function, cells by unit, the clock trunk and the pins by edge](runs/layout_final.png)

Every sign-off check and every project script passes on both revisions, but not yet in one `make signoff` run, which is what the specification calls signed off. The base database is run 20's, built from an empty build folder (`make synth` at commit f957709, `make final THREADS=13` at commit f34c2a2). Run 21, `make signoff THREADS=13 SIGNOFF_RECORD=--record` at commit f34c2a2, ran the base's sign-off and scripts beside the ECO's build. All the base's scripts passed, and 27 of its 28 checks, while the kernel ended the routing check for lack of memory beside the ECO's router. The ECO's GDS merge then failed, because the ECO's make had inherited two jobs (fixed at commit 046132f). Run 22 finished the work by hand at commit 046132f: `make eco` wrote the ECO's GDS, `signoff run --record` gave SIGNOFF PASS on the ECO revision (29 checks) and on the base (28 checks), and the ECO's scripts passed. The RTL was frozen at commit 3d500d5 and has changed twice since, at commit 5d0fe4f (`doc/plan.rst`, RTL freeze) and at commit f957709, where the ingress takes configuration beats during a zero fill (`runs/signoff_sixth.rst`). Each figure below comes from the sign-off runs of runs 21 and 22 on those databases, or from the project's own script that the last column names. Release 1.0 (tag `v1.0`) holds the databases of runs 17 and 19, which predate both repairs. The picture is drawn by `make layout-picture` from the base's final database.

| Target | Limit | Base, 0.980 ns | ECO, 0.943 ns | Run |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks | run 22 |
| Throughput | 86 cycles a vector at three lanes | 85.96 cycles a vector over 1,680 vectors with headers and swaps | the same RTL | bench run `workload`, run 21 |
| Tracker update | 990 cycles | 910 cycles | the same RTL | run 21 |
| Coverage | 90% of lines and branches | 99.9% of lines, 99.7% of branches | the same | run 21 |
| Mutants | within the command's bars | 100.0% of all and 85.0% of control; 2 survivors, both in control | the same | run 21 |
| Lanes | 3 to 5, nearest 50,000 cells | 3 | 3 | `runs/synth_first.rst` |
| Cells | 100,000 locked ceiling | 99,471 synthesized, 102,417 routed | 102,494 routed | runs 20 to 22 |
| Die area | 59,840 um2 | 59,839 um2 (288.576 x 207.360 um) | frozen | run 21 |
| Setup at SS, extracted | 0 | +30.4 ps | +5.6 ps | runs 21 and 22 |
| Hold at FF, extracted | 0 | +3.5 ps | +4.9 ps | runs 21 and 22 |
| Port budgets | 40% in at the west, 50% at the east, 5% for `test_mode` | least slack 35.5 ps (`m_axis_tready`) | least slack 18.4 ps (`m_axis_tready`) | `make port-paths`, `port-paths-eco` |
| Registers timed with the kit's Liberty | every endpoint checked | 0 unchecked in func and in shift, 12,305 registers | 0 unchecked in func and in shift | `make gate-timing`, `gate-timing-eco` |
| Slew, capacitance, clock pin slew | Liberty, SDC, 60 ps at TT | pass | pass | runs 21 and 22 |
| DRC and routing | no class of error beyond a stock block's | pass, 0 router markers | pass, 0 router markers | runs 21 and 22 |
| LVS | pass | pass (metal traced to pins, the kit has no LVS deck) | pass | runs 21 and 22 |
| RTL against netlist | rtl and equiv checks | pass | pass, and frozen passes | runs 21 and 22 |
| ECO cells touched | 3% of the base's cells | | 130 cells, 0.13% (77 added, 20 resized, 23 Vt-swapped, 10 pin-swapped) | `make eco-touched`, run 22 |
| SLVT share | 25% at most | 14.7% (15,056 of 102,417 cells) | 14.7% (15,078 of 102,494 cells) | `make slvt-share`, `eco-slvt-share` |
| Outline | 1.4:1 at 53% | 284.256 x 203.040 um core, 52.5% at floorplan | frozen | `make check-floorplan`, run 21 |
| Scan | 16 balanced chains | 16 chains of 767 or 768 flops; shift simulation passes on the final netlist | the same chains | `make scan-shift`, run 21 |
| Reset | no control output unknown after reset | passes on the RTL and on the synthesized netlist at the 8-cycle minimum, fails without reset | the same RTL | run 21 |
| Insertion delay | 350 ps | 346.4 ps at SS, 236.9 ps at FF | 346.5 ps at SS, 236.9 ps at FF | `make clock-tree`, `eco-clock-tree` |
| Skew | 80 ps | 77.4 ps at SS, 57.3 ps at FF | 77.1 ps at SS, 56.9 ps at FF | `make clock-tree`, `eco-clock-tree` |
| IR drop | 3% per rail | 1.68% on VDD, 1.23% on VSS (estimate) | 1.74% on VDD, 1.27% on VSS (estimate) | runs 21 and 22 |
| Power | | 94.6 mW at TT on the workload (estimate) | 97.8 mW at TT (estimate) | runs 21 and 22 |
| CI | 20 minutes | 13 min 8 s from a clean clone with an empty HOME at 15 threads | | `.ci/run` at commit adfe5b1 |
| Build time | | 3 min of synthesis and 173 min from the netlist to the final base at 13 threads, with two full routings (run 20) | about 75 min from the base to the ECO's final database at 9 threads, beside the base's sign-off | runs 20 and 21 |

## What is closed

- The specification, the reference model, the RTL at full size, the self-checking bench (12 runs and 5 extra runs with the SRAM checker), coverage and mutants.
- The flow from synthesis to GDS: floorplan, macro and pin placement, power grid to M9, scan replacement and stitching, placement, the clock trunk from the southwest pin on M6 and M7 with the unit trees balanced behind their gates, repair at both corners, routing with no overflow and no router marker, a repair stage on the extracted routing, a Vt swap stage on the final routing, fill and GDS.
- Setup and hold on the extracted routing at every corner in both modes, in both revisions (runs 21 and 22).
- The 1.06 GHz ECO revision: one round of sizing, pin swaps, Vt swaps and hold buffers on the frozen base, 130 cells or 0.13%, proved equivalent and signed off (`runs/signoff_sixth.rst`).
- The rtl check, DRC, routing, LVS, crossings, equivalence, gate-level bench runs, slew, capacitance and clock pin slew, the power grid and static IR drop within 3% on both rails, in both revisions (runs 21 and 22).
- Insertion delay and skew at SS within 350 ps and 80 ps, in both revisions (346.4 ps and 77.4 ps on the base, 346.5 ps and 77.1 ps on the ECO). Design review finding R8 is closed by these figures, with little margin.
- The gated SRAM clocks, in the specification with their rule, reviewed (design review C4 to C6) and asserted by the SRAM checker.
- The project's own checks: the floorplan and scan check, the scan shift simulation, the four-state reset simulation on the RTL and on the synthesized netlist, the SLVT share, the SRAM gate check, the ECO's touched count, the route spread, the insertion delay and skew script, and the count of endpoints that the delivered constraints leave unchecked with the kit's Liberty. Each was seen to fail on a bad input or a failing design.
- Configuration beats transferred during a zero fill act from their transfer, and the bench's `config` run checks loads, register writes and CONTROL written in a fill, against the model (`runs/signoff_sixth.rst`).
- The delivered constraints time `test_mode` in both modes, so that a session with the kit's Liberty times every register (`make gate-timing`, `gate-timing-eco`).
- The hand-off views of both revisions (`make views-base` in run 21 and `make views-eco` in run 22, from their databases).
- CI within its 20-minute aim (13 min 8 s from a clean clone of commit adfe5b1 with an empty HOME at 15 threads).

## What is open

`signoff/pending` is empty.

- No single `make signoff` run has given SIGNOFF PASS on both revisions with every script passing. Run 21 lost the base's routing check to the kernel's memory limit and stopped at the ECO's GDS merge, and run 22 finished both by hand: the base's routing check alone and then the base's whole sign-off, the ECO's GDS, sign-off and scripts. The fix of commit 046132f (one job for the ECO's make) has not run inside `make signoff`, and the base's sign-off beside the ECO's router still needs more memory than the machine's 47 GB. Until one such run passes, the design is not signed off by the specification's definition.
- The clock tree meets its limits with 3.6 ps and 2.6 ps to spare at SS. Run 17's base read 369.9 ps and 88.5 ps with the same tree scripts, and the margin comes from run 20's synthesis and placement, so another build can lose it.

## Known weaknesses

- Two mutants survive, within the bars of the mutants check: an extra correlation read while the tracker's sequencer stalls (its data are not used), and the ingress branch at `rtl/fhc_ingress.sv` line 266 that sets the next subcarrier in the discard state. The last one cannot change an output by reasoning, since the fill flag it would act on is never set in that state, but the command's proof did not finish and it stays a survivor. The carry bit of the tracker's scaling adder is now caught by the `tracker` run, and the SRAM chip enable in scan shift by the SRAM checker (`tb/fhc_sram_check.sv`), which runs in the extra bench runs only, so it does not count at a release.
- Two coverage points are not reached: the default arm of the tracker sequencer's phase case, which no phase code reaches, and the saturation of a status counter, which needs 65,535 events.
- The basis bank holds a swap while a bin has writes queued. The `swap_skip` run places swaps one cycle before, in and one cycle after that window. The cycle count of the window was measured on the RTL, so a change of the tracker's timing makes the run fail until it is measured again.
- The cell count is twice the plan's first estimate. The ingress vector buffers, the lanes' antenna multiplexers and the tracker's operand registers take most of the excess (`doc/plan.rst`, units).
- The four-state reset simulation also runs on the synthesized netlist with the kit's cell models (`make reset-four-state-netlist`). The kit has models for RVT cells only, so the check renames LVT and SLVT instances to their RVT twins in a copy of the netlist. Resets of 2 and 4 cycles also pass there, so it does not show that the 8-cycle minimum is needed, and the project's SRAM models still take the else branch on an unknown enable.
- SRAM timing and power rest on the typical-only fakeram views, so every SRAM path, power and IR figure is an estimate.
- The sign-off DRC ran on 122 of the die's 609 windows, as the command chose them.
- `runs/signoff.csv` is written by `signoff run --record` and holds the figures of run 22 for both revisions.
- The ECO routes the clock nets again with every other net. Its tree keeps the base's cells and connections, which the frozen check confirms, but its insertion delay and skew differ from the base's by up to 0.4 ps (run 22).
- The first ECO's touched count (run 15) left pin swaps out. The count now includes them.
- The `config` run shows a load's 64-cycle bound only through its outcome: load B, offered 76 cycles after load A's transfer, is taken and written, so A was written within about 76 cycles. The ports do not show when a load is written.
- The bench's bound on a beat's transfer during a fill (command `D`) is derived from the lane time and the two vector buffers of the plan, since the ports do not show when a fill ends. With the cut on data beat 40 the fill is two vectors long and load B's transfer cannot be bounded, so only load A is timed there.
- In the cut packets of the `config` run antenna 1 is held at zero, because load A writes a coefficient of antenna 1 while the lanes may read it, and the interface page leaves that outcome free.
- `model/fhc_model.py` run by hand on a case folder replays the input without the generator's timing events, so it reports a mismatch on the `config` and `swap_skip` folders, whose outcomes depend on when a write meets an update. The bench compares with the generator's files.
- `test_mode` has 5% of the period as its input budget. The unit gates stand about 200 ps before the mean register arrival from which budgets count, so a larger budget failed their enable setup at global route (`runs/signoff_sixth.rst`).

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
| `make views` (`views-base`, `views-eco`) | hand-off views of both revisions: GDS, LEF abstract, Liberty at SS and FF, netlist, SPEF and SDC of both modes, in `build/views/base` and `build/views/eco`. The Liberty views are written from the functional constraints, which hold `scan_en` low and time `test_mode`. |
| `make eco` | the 1.06 GHz timing ECO on the routed base database, to its own GDS in `build/flow/results/asap7/fhc_slice/eco` |
| `make eco-touched`, `make eco-touched-bad`, `make eco-slvt-share` | cells the ECO added, removed, resized, Vt-swapped, moved or pin-swapped against 3% of the base's cells, the same count on a spoilt list, and the ECO's SLVT share |
| `make eco-clock-tree` | insertion delay and skew at SS and FF on the ECO's final database |
| `make port-paths`, `make port-paths-eco` | the worst path of each port group at SS with its external delay, for each revision |
| `make gate-timing`, `make gate-timing-eco` | the endpoints that no clock edge checks, in OpenSTA with the kit's SS Liberty as installed, on each revision's hand-off netlist, SPEF and the constraints of both modes |
| `make gate-timing-cases` | the same count on one always-open clock gate with two registers, with `test_mode` under case analysis at 0 and at 1 (both must fail) and timed (must pass) |
| `make signoff` | both revisions to GDS, `signoff run` on `signoff/fhc_slice.toml` and `signoff/fhc_slice_eco.toml`, and the project's scripts, with a summary in `build/signoff/summary.txt`. The base's sign-off run and scripts take a third of `THREADS` beside the ECO's build. |

`build/` may be a link to a cache folder. Every stage is redone when the content of its inputs changes.
