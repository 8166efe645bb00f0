# Weyburn-FHC slice

`fhc_slice` is the uplink beamspace fronthaul compressor slice of a 32T32R radio unit, in ASAP7 at 1.02 GHz. It takes one eighth of a 100 MHz, 30 kHz carrier (up to 35 resource blocks) for 32 antennas on a 256-bit AXI4-Stream input, projects every subcarrier onto eight tracked beams with three complex multiply lanes, and packs each beam's resource block as 9-bit mantissas under a 4-bit block exponent onto a 64-bit AXI4-Stream output. A single-lane tracker updates each bin's basis by recursive least-squares subspace tracking on the DMRS symbols. The block is one flat level with 19 SRAMs.

![Placed slice](runs/layout.png)

This revision is not signed off. It has reached detailed placement. The figures come from commit 3fca9b2 (RTL, bench and placement run 5) unless a row says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | PARTIAL: lock, design, bench and mutants pass; nothing after placement has run | `signoff run --only lock,design,bench` and `--only mutants` on 5ce42ca |
| Throughput | 64 cycles a vector (locked), 86 at three lanes | 85.96 cycles a vector, sustained over 1,680 vectors with headers and swaps | bench run `workload` |
| Tracker update | 990 cycles | 910 cycles | every bench run that updates |
| Lanes | 3 to 5, nearest 50,000 cells | 3 | `runs/synth_first.rst` |
| Cells | about 50,000 planned, 100,000 locked ceiling | 100,023 synthesized, 94,706 placed | run 5 |
| Setup at SS, 0.980 ns, placed | within 49 ps (5% of the period) | -810 ps, TNS -456 ns, on all endpoints; -88 ps on the endpoints that the flow times | run 5, `runs/place_first.rst` |
| Hold at FF, placed, before repair | 0 | -2.5 ps | run 5 |
| SLVT share | 25% at most | 15.3% | run 5 |
| Outline | 1.4:1 at 53% | 284.3 x 203.0 um core, 52.6% at floorplan | run 5, floorplan check |
| Scan | 16 balanced chains | 16 chains of 768 or 769 flops, synchronizer at 197 to 199 of chain 0 | run 5, floorplan check |
| Insertion delay and skew | 350 ps, 80 ps | not built yet | |
| IR drop | 3% | not run yet | |
| 1.06 GHz ECO revision | within 3% of instances | not started | |

## What is open

- Setup at placement misses by 810 ps (`signoff/pending`, row `placed_wns`). The ingress, configuration unit, egress and basis bank pass their clock through a gate whose enable is tied high. OpenSTA takes such a gate to pass no rising edge, so the flow, and the first reading of run 5, left their registers (about 30% of the endpoints, the stream ports among them) untimed and unrepaired. Timed with those enables opened, the worst paths are wide enabled registers: the lanes' vector-done strobe into the ingress vector buffers (1,019 endpoints, -810 ps), the ring read register in the ingress (-600 ps) and the status snapshot in the configuration unit (-342 ps). The tracker sequencer's stall into its 128-bit correlation register misses by 88 ps.
- The locked throughput goal of 64 cycles assumes four lanes. The first synthesis counted 124,583 cells at four lanes, so the plan's rule set three lanes, which gives 86 cycles. The goal stays in `signoff/pending` as misstated by the limit.
- The clock tree, routing, GDS, power, IR drop, the whole sign-off run, coverage, gate-level simulation, the scan shift simulation and the four-state reset simulation have not been run.
- Four mutants survive the bench, within the bars of the mutants check (see below).
- `make ci` has not been run end to end from an empty build folder. Its parts were run one by one.

## Known weaknesses

- Four mutants survive the bench on commit 5ce42ca, within the bars of the mutants check (`signoff run --only mutants`): a carry bit of the tracker's scaling adder, an extra correlation read while the tracker's sequencer stalls (its data are not used), the SRAM chip enable in scan shift (the bench holds `scan_en` low), and the ingress branch at `rtl/fhc_ingress.sv` line 259 that sets the next subcarrier when a beat with `tlast` is taken. The last one needs a better test: an early `tlast` at the point where that branch decides the fill.
- The basis bank holds a swap while a bin has writes queued. The window is a few cycles wide, and no bench run places a swap in it.
- The cell count is twice the plan. The ingress vector buffers, the lanes' antenna multiplexers and the tracker's operand registers take most of the excess (`runs/synth_first.rst`).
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

It runs `signoff run signoff/fhc_slice.toml --only lock,design,bench,mutants`, the model's own tests, the flow through global placement, `signoff run --early` on the placed database, and the floorplan and scan check on it, together with the check's run on a spoilt database.

Other targets:

| Target | What it does |
|---|---|
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model` | runs the model's self-test and the fixed- against floating-point tracking test |
| `make synth`, `make floorplan`, `make place-global`, `make place` | the flow, stage by stage, in `build/flow` |
| `make check-floorplan` | floorplan and scan targets on the placed database |

`build/` may be a link to a cache folder. Every stage is redone when the content of its inputs changes.
