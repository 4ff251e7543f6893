# Peppercorn-SRA stateful counter stage

`sra_stage` is one stage of the stateful telemetry pipeline of a 400G SmartNIC. It keeps epoch-versioned 64-bit counters for four update pipes of 192 indices each, with two copies of every counter so that a `FLIP` freezes a snapshot while counting goes on. A scan engine streams the frozen snapshot on a 128-bit AXI4-Stream in the pipes' idle slots, an AXI4-Lite slave on `clk_cfg` takes commands and settings, and the 577-bit host-DMA completion bus passes through in exactly two register stages. The block is flat, on ASAP7 at 1.06 GHz (943 ps), on 24 two-port `fakeregfile_64x64` macros of the new memory release, and top level takes it as a hard macro.

<img src="runs/route_192_r.png" width="420" alt="Final layout of run R without fill: logic in three horizontal bands, the 24 register files in eight columns of three, the pass-through registers along the west and east edges">

The die is 174.96 by 136.08 um (aspect 1.286, 23,808.6 um2) around a core of 170.64 by 131.76 um (aspect 1.295). The specification is `doc/plan.rst`, the port and register behaviour `doc/interface.rst`, the review table `doc/design_review.rst`, the integration guide `doc/integration.rst`, the rebank plan `doc/rebank.rst` and the release notes `doc/release.rst` (1.0), `doc/release_1_1.rst` (1.1) and `doc/release_1_2.rst` (1.2).

## Status

**Release 1.2 is the current release, and it is signed off.** It reimplements release 1.1's function for lower power, with the same ports, pins, pin order and outline, so that top level only swaps the views (`doc/release_1_2.rst`). Each register file's `rclk` and `wclk` has its own clock gate, enabled by the registered enable that the register file samples, and the register files are clocked ahead of their registers so that their 50 ps input hold is met by arrival (`doc/plan.rst`, Register file clocks; review rows G1 to G14 in `doc/design_review.rst`). The main tree is release 1.2's source: release 1.1's RTL and reference model are folded into `rtl/` and `model/`, and the bench is release 1.1's, with exact register checks added after the release (below). Releases 1.0 and 1.1 are rebuilt exactly from their release commit `153d4f1` and signed off by `make release-1.1` (not run since the restructuring), and their views stay in `views/` and `views/1.1/`.

Its release run, run AA, is a whole `make signoff SIGNOFF_FLAGS=--release` from a fresh clone of commit `a04261d` with `build/` linked to an empty folder, an empty `HOME` and nothing pulled in, at 8 threads. It ended `SIGNOFF PASS sra_stage: 31 passed; not applicable: frozen, antenna, levels` with the release bars (lock, rebuilt, record and goals among the passed), and every own check passed. It repeated run Z exactly: final netlist and DEF byte-equal, every built view byte-equal to `views/1.2`, and every sign-off figure equal (`runs/release_1_2.rst`, Release run).

**After the release.** Commit `65e0abb` makes the bench exact for `STATUS`, `EPOCH` and `ERRORS`: a read accepted at `clk_cfg` edge *E* must show them as they stand after `clk_core` edge *E* - 1 (`core_in_reset` follows the reset at *E*), every command and clear has one judged outcome at its edge, and new reads fall at the edges at which each bit changes (`tb/README.rst`, Timing that the model checks). Two faults that make register bits two cycles late passed the old bench and now fail it (`range_error_late` in `test=commands`, `status_late` in `test=abort` and `test=commands`). `make test` (lock, design, bench, coverage, mutants, faults) passed on it: 16 of 16 bench items, 8 of 8 faults, mutants 30 of 30 drawn and 19 of 20 in control logic. `gatesim`, which runs the bench on the netlists, has not run on the new bench and runs at the next whole sign-off. Commit `c275fb9` states seven outcomes at the ports more fully in the interface specification and renews the integration notes' figures from run Z's views. Neither commit changes the RTL, the constraints or the flow (comments aside), so release 1.2's layout and figures stand.

The figures below are from run Z (`runs/release_1_2.rst`), a whole `make signoff` at 8 threads of commit `ffcc6db`, whose views are the committed `views/1.2` (commit `9d36b4b`).

| Target of release 1.2 | Bound | Run Z | State |
|---|---|---|---|
| `power_mw` (estimate: typical-only register file view) | at most 125 mW, derived from release 1.1's breakdown (`runs/power_1_1.rst`) | 118.8 mW (release 1.1: 237.2) | met |
| Hold at FF, `func` and `shift` | at least 5 ps | +7.9 ps in both (SS +11.4, TT +9.9) | met |
| Hold-fix cells | at most half of release 1.0's 5,963 in the netlist (5,151 by the flow's lines) | 2,533 in the netlist (2,497 by the flow's lines), none into a register file | met |
| Register file clock offset and slew | ahead of the launching registers at every corner; 60 ps at TT | 20.6 to 65.2 ps ahead at SS, 16.3 to 50.6 at TT, 13.1 to 42.3 at FF; 22.0 to 23.6 ps at TT | met |
| Release 1.0's targets (setup, clocks, slew, IR, routing, DRC, LVS, equivalence, coverage, mutants, own checks) | as release 1.0 | setup +11.6 ps, port skew 29.6 ps, clock slew 40.8 ps, IR 0.99%, all own checks pass | met |
| Abstract pins and pin order equal to release 1.1's | byte-equal | byte-equal | met |
| Views in `views/1.2` with `[[rebuilt]]` | committed and equal | committed from run Z | met (run AA) |
| ECO stage routes only touched nets | one full detailed route a build | 300 nets (278 touched, 22 neighbours) in 20 min, one attempt | met |
| Release run | whole `make signoff SIGNOFF_FLAGS=--release` | run AA: `SIGNOFF PASS`, 31 passed | met |

Known weaknesses of release 1.2, found in run Z: the register file gates' clock inputs reach 101.2 ps of slew at TT at the far end of their buffer's wire (28 of 48 over 60 ps), which no sign-off check judges and timing includes; two outputs reach 332.9 ps (`dma_out_data[117]`) and 310.6 ps (`dma_out_data[254]`) in the slow model at 10 fF, against release 1.1's worst of 275.3 ps; the registers are clocked about 4 ps later than with the gates tapped lower; and the tag registers' clocks (3.85 mW, the next part of the breakdown) are not gated. Runs W and X, the development runs before it, are recorded in the same file: run W's pins were not release 1.1's, and run X clocked one register file 5.8 ps after its registers at SS.

Release 1.1 is **signed off**, as release 1.0 is. Release 1.1 adds the read-only register `SCAN_PROGRESS` by a functional ECO on release 1.0's layout (`doc/release_1_1.rst`). Its release run, run V, is a whole `make signoff SIGNOFF_FLAGS=--release` from a fresh clone of commit `4c9d61d` with `build/` linked to an empty folder, an empty `HOME`, at 8 threads. It rebuilt release 1.0 exactly (final netlist byte-equal to run T's), applied the ECO exactly as in run U, and ended `SIGNOFF PASS sra_stage: 30 passed` and `SIGNOFF PASS sra_stage_eco1: 32 passed` with the release bars, with every own check passing on both final netlists and every built view byte-equal to `views/` and `views/1.1/` (`runs/release_1_1.rst`). Commit `0cc3297`, after the release commit, changes only the bench and the interface specification's Resets text; its `make test` passed, but no sign-off of the layout ran on it.

**Release 1.0.** Run T, the release run, is a whole `make signoff SIGNOFF_FLAGS=--release` from a fresh clone of commit `cac661d` with `build/` linked to an empty folder, at 8 threads. Before its sign-off step, commit `3a09e92` (run R's recorded figures in `runs/signoff.csv`, no build input) was pulled into its checkout. It ended `SIGNOFF PASS` with the release bars (30 passed, among them `rebuilt`; frozen, antenna, levels and faults not applicable), and every own check passed (`runs/release.rst`). Its views in `views/` were re-issued at commit `8624791` with early output arcs in the timing models, written from run T's database with the layout unchanged: abstract and pin order byte-equal, model check within 0.45 ps (late) and 0.35 ps (early) of flat timing (`doc/release.rst`).

The figures below are from run R (commit `822006b`, the same flow), whose layout the views describe. Run T repeated run R exactly: its final DEF, netlist and views are byte-equal to run R's, and its sign-off figures are the same. The design is flat, so sign-off's flat timing is the sign-off timing itself.

| Target | Limit | Measured (run R) | Where | State |
|---|---|---|---|---|
| Throughput | 3.75 updates per cycle | 3.75 | bench `test=workload` | met |
| Update latency | at most 6 cycles, identical to the reference model | 6, identical on 33,397 responses (RTL and final netlist) | bench, `make latency`, `make latency-netlist` | met |
| Snapshot time | 2,100 cycles per 128 indices | 3,081 cycles for 192 (2,054 per 128) | bench `test=workload` | met |
| clk_core setup, SS 0.63 V 100 C, OCV | 943 ps | +7.3 ps worst (`snap_tready` to a FIFO read pointer) | sign-off `slack` | met |
| Hold, all corners, `func` and `shift` | 0, with 5 ps kept by the flow | +5.5 ps worst (FF, into a register file's write data) | sign-off `slack` | met |
| clk_cfg | 1,886 ps | met | sign-off `slack` | met |
| Port registers | within 47 ps of the mean arrival | within 28.9 ps (SS) | sign-off `clocks` | met |
| Clock slew | 60 ps at TT (sign-off's `clocks` limit) | 33.5 ps | sign-off `clocks` | met |
| Slew | Liberty limits (320 ps) | no pin over, worst 293.9 ps | sign-off `electrical` | met |
| SLVT share | at most 32% of cells | 3.9% of 49,177 | `scripts/slvt_share.tcl` | met |
| Static IR drop | at most 2% on VDD and VSS, 2.5 mW per macro | 1.22% on VDD, 1.34% (9.39 mV) on VSS, at 237.2 mW | sign-off `ir`, `power` | met |
| Outline | 1.3:1 at 50% starting utilization | 170.64 by 131.76 um, 1.295, 49.85%; final 55.59% | `scripts/check_outline.tcl` | met, fixed at RTL freeze |
| Die area | at most 23,809 um2 | 23,808.6 um2 | sign-off `goals` | met |
| Routing layers | signals M1 to M7, M8 and M9 power | held | sign-off `routing` | met |
| Routing rules | none broken | no marker | sign-off `routing` | met |
| DRC and LVS | no class of error beyond a stock block's | clean | sign-off `drc`, `lvs` | met |
| Equivalence, gate simulation | | pass | sign-off `equiv`, `rtl`, `gatesim` | met |
| Hand-off views | equal to the ones just built | abstract, three Liberty models and pin order byte-equal in run T | sign-off `rebuilt` | met |
| Timing models | own check: within 1 ps or 1% of flat timing at SS and FF | within 0.45 ps on 2,675 arcs a corner (run R); with the re-issued early arcs, within 0.45 ps late and 0.35 ps early on 3,702 arcs | `make model-check` | met |
| Scan | 16 balanced chains | 16 chains of 499 and 498 flops, shifted through on the final netlist | `scripts/scan_shift.py` | met |
| Reset to known outputs | no unknown control output after reset | none, RTL and final netlist | `scripts/xcheck.py` | met |
| Withdrawn macro | no 128x64 macro in kit view or netlist | none | `scripts/check_kit.sh` | met |
| Size | about 50,000 instances | 49,177 placed cells plus 24 macros | sign-off `placement` | met |
| Coverage | 90% of lines and branches | 100% of lines, 99.3% of branches | sign-off `coverage` | met |
| Mutants | every mutant caught or shown equivalent | 50 of 50 caught | sign-off `mutants` | met |

Timing that involves the register files rests on their typical-only view with a 10% derate, so it is an estimate, and so are power and IR drop, of which the register files' Liberty gives about 200 mW.

**Release 1.1 (runs U and V).** Run U is release 1.1's ECO and sign-off on run T's final database with the build inputs of commit `3cf1ab1`, at 8 threads: `eco/scan_progress.tcl` run as the ECO stage's second attempt (with the pin that stops the router's first attempt already listed; `make eco1-layout` later repeated its database byte for byte, both attempts included), then `make eco1-final eco1-handoff eco1-views eco1-report`, `signoff run signoff/sra_stage_eco1.toml --record` and `make own-signoff-eco1`. It ended `SIGNOFF PASS sra_stage_eco1: 31 passed` (antenna and levels not applicable, record written), and every own check passed (`runs/eco_1_1.rst`). Run V, the release run, repeated it: equal final netlist and DEF, the same figures, and `runs/signoff.csv` equal to its reports to their rounding.

| Target | Limit | Measured (runs U and V) | Where | State |
|---|---|---|---|---|
| Change size | at most 106 cells added, none moved, resized or removed; at most 291 nets routed again | 82 cells added; 172 nets (158 touched, 14 neighbours) | sign-off `frozen`, `goals` | met |
| Frozen | ports, pins, pin order, outline, placement, clock tree of release 1.0 | unchanged | sign-off `frozen` | met |
| Setup at SS | 0 ps | +3.1 ps (`rst_core_n` to a bank write enable) | sign-off `slack`, `goals` | met |
| Hold at FF, `func` and `shift` | 5 ps | +5.4 ps (into a register file's write data) | sign-off `slack`, `goals` | met |
| Port registers | within 47 ps of the mean arrival | within 30.2 ps (SS) | sign-off `clocks` | met |
| Slew, IR drop, power | as release 1.0 | worst 292.8 ps; 1.34% on VSS; 237.2 mW | sign-off `electrical`, `ir`, `power` | met |
| Equivalence, gate simulation, bench | against the resynthesised patched RTL | pass; bench 12 runs with `progress` | sign-off `equiv`, `rtl`, `gatesim`, `bench` | met |
| Mutants | every mutant caught; six hand-made mutants of the changed logic | drawn mutants caught; 6 of 6 faults fail the bench | sign-off `mutants`, `faults` | met |
| Views | abstract and pin order equal to release 1.0's | byte-equal; Liberty in `views/1.1/`, model check within 0.45 ps | `[[rebuilt]]`, `make model-check` | met |
| Own checks | latency match, 16 chains, reset X check, SLVT, outline, kit | all pass on the ECO's final netlist | `make own-signoff-eco1` | met |

**RTL freeze.** The RTL is frozen at commit `124e341` (the registered tag reset, the last change that the sign-off runs called for). `flow/scripts/outline.tcl` (`make outline`) on the frozen netlist gives 5,590 um2 of cells with scan flops and 5,618 um2 of macros, so 50% starting utilization at 1.3:1 is the core above, now a die-area goal of the locked limits. A later RTL change needs a reason from a report, a review or a failing test.

Closed: the specification, the Murphi models (`make model`), the reference model and latency match on RTL and final netlist, the testbench (twelve runs, exact register checks, mutant bars met), RTL freeze, sign-off of the design (setup, hold with 5 ps kept in `func` and `shift`, slew, clocks, IR drop, routing, DRC and LVS), the hand-off views with their `[[rebuilt]]` entries and the model and abstract checks, a flow that repeats exactly at 8 threads (runs R, S, T and V), release 1.0 (`doc/release.rst`), early output arcs in the timing models (release 1.0's views re-issued), and release 1.1 (`doc/release_1_1.rst`): its specification, review, patches, bench, ECO and sign-off configuration, signed off on run U and released by run V, the release run of both releases. Release 1.2 (`doc/release_1_2.rst`): its power breakdown and goal, specification and review of the gated register file clocks, RTL, the planned register file clock arrival, the touched-only ECO stage, views in `views/1.2`, and its release run, run AA, at `SIGNOFF PASS`.

Open: nothing is on the pending list, and no target is unmet. Of release 1.2's job, the clock gating of the tag registers (3.85 mW at their clock pins, the next part of the breakdown) was not built. The weaknesses below are known and left as they are.

Known weaknesses:

- Release 1.1's ECO is not touched-only routing in the strict sense. It routes the 158 touched nets and lets the router move untouched neighbours (14 in run U, beside the read data registers and the counters, two `clk_cfg` leaf nets among them), since with the others held the router left shorts at the new pins. The clock roots' double-spacing rule is off during the ECO's route, so new wires beside them keep the LEF's spacing, and their extraction moved `clk_core` arcs of the views by about 3.5 ps (`runs/eco_1_1.rst`).
- Release 1.1 takes its core reset for the new register from the first net of the `rst_core_n` tree, which moved the worst setup path from +7.3 ps to +3.1 ps (`rst_core_n` to a bank write enable). A tap on a leaf of the tree was not tried.
- The drawn mutants of the sign-off never landed on the changed lines of release 1.1, so six hand-made mutants stand in (`tests/cases/faults`). Extra draws with seeds 2 and 3 left two survivors in release 1.0's slave (`reset_n` held at one in `cfg_rvalid`, `write_fire` held at one in `cfg_bresp`) and the known `valid_b` case. The bench now holds responses while the master moves the bus, and checks the five handshake outputs from the cycle in which `rst_cfg_n` falls, which the interface specification (Resets) now states. Both survivors are caught in both releases with seed 3; the `valid_b` case remains.

- The 768 copy-B valid tags (`valid_b`) cannot be observed at any port when they are set too often. The live select moves to copy B only with a write to copy B, which sets its tag at the same edge, so copy B is always written before it is first read. A mutant that only sets these tags more often (held at one, or without reset) is therefore equivalent, and the tags could be removed in a later revision. A mutant that withholds a set is observable, and the last case of the `flip_edge` run catches it (`tb/README.rst`).
- The bench checks snapshot beats for content, order, `snap_tlast` and the hold rule, not for their cycle, so the cycle of an aborted packet's closing beat is not checked. It holds `SCAN_PROGRESS` within bounds, since the interface fixes the count only at some edges (`tb/README.rst`).
- The reference model of `make latency` (`model/sra_model.py`) still leaves `STATUS` and `ERRORS` bits open for a few cycles around their changes (12 of the workload's 46 reads partly judged), and its comments call that the specification's freedom, which the interface no longer leaves. The bench's checks of these registers are exact.
- No run writes `OP_SELECT` just before `rst_cfg_n` falls, and the model does not cover that case (the bench stops with a `bench:` message if a run ever does).
- Only `test=commands` reads `ERRORS` at the edge of an out-of-range change; the random run never reads at a change's edge.
- One drawn mutant survives: the read gate latch of one register file stuck at one (`pipes[2].banks[0]`, mutant 108), which clocks that register file's read port in every cycle and shows at no port in the bench's runs; the bars are met.
- The scan shift and reset checks run without delays, so hold on shift paths rests on static timing in `shift` mode.
- In releases 1.0 and 1.1 the ECO stage routed every signal net again when it sized (the router takes up every net on a routed database; release 1.2's stage routes only the touched nets and the neighbours that the router moves), which moved setup and slew: in run R from +2.8 ps after sizing to -21.6 ps after the new route, mended by threshold swaps to +8.0 ps. It therefore sizes to a slew margin and swaps thresholds only after that route. Slew at a pin that a port drives is reported, not repaired.
- The first detailed route leaves 40 slew misses on the pass-through west stage and its outputs in run R (the routed nets come out longer than the global route's estimate), and each sizing ECO costs a whole detailed route.
- Hold at FF had 5.5 ps in releases 1.0 and 1.1, just over the flow's 5 ps floor (release 1.2: 7.9 ps).
- The router can leave a routing-rule marker that its own final count misses (run O); no check in the flow catches it before sign-off.
- The floorplan check's branch for routed wires is shown failing on a placed database with a wire added on M8 (`tests/cases/floorplan_signal_m8.tcl`), not on a routed one.
- Hold at the update inputs at FF had few ps in release 1.0: in run R +11.0 ps with the `BUFx4_ASAP7_75t_L` driver of the constraints and +4.9 ps with an ideal edge; run O's layout missed by 0.8 ps with the ideal edge (`doc/integration.rst`).

## Tools

The project needs the machine's `signoff` command (its sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with Yosys and OpenROAD, Verilator, Icarus Verilog, KLayout's Python module in `$PYTHON_EXE`, Python 3 and, for `make model` only, rumur from Debian. It uses only the ASAP7 kit.

## Running

| Command | What it does |
|---|---|
| `make test` | The test command: lock, design, bench, coverage, mutants and the planted faults through `signoff run`; the goals are judged by `make signoff`, since they need the layout |
| `make latency` | Latency match of the RTL against the reference model |
| `make model` | Murphi models (outside CI, about a minute) |
| `make synth`, `make floorplan`, `make place` | Flow stages into `build/flow/` |
| `make flow-check` | CI's flow through global placement, with the placement and floorplan checks |
| `make early` | `signoff run --early` on the globally placed database |
| `make final` | The flow from RTL to GDS, with the ECO stage on the routed design (`flow/scripts/eco.tcl`, `eco_final.tcl`) |
| `make signoff` | Build the current release to GDS with its views, then run its sign-off and own checks; `SIGNOFF_FLAGS=--release` runs the release sign-off |
| `make release-1.1` | Rebuild releases 1.0 and 1.1 exactly from their release commit `153d4f1` in a worktree under `build/`, and run that commit's whole release sign-off of both (outside CI, about three hours at 8 threads) |
| `make handoff` | LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode, GDS and pin order in `build/handoff/` |
| `make abstract-check`, `make model-check` | The abstract's pin and obstruction layers; the Liberty models against flat port timing at SS and FF |
| `make latency-netlist` | Latency match of the final netlist against the reference model |
| `make views` | Checks the abstract, the models and the pin order and copies them into `views/`, which sign-off then holds equal to the built ones |
| `make final-report` | Routed timing and clock figures at each corner, and the layout pictures |
| `make own-check-faults` | Shows that the project's own checks refuse their bad inputs |
| `make gate-clock-check` | The register file clock pins' driver, offset and slew at SS, TT and FF on the final layout (`gate-clock-check-cases` shows a bypassed gate refused) |
| `make power-breakdown` | The sign-off power run split by part, with the register file clock check (`power-breakdown-cases` shows broken tables refused) |

`build/` may be a link to a folder elsewhere. `.ci/run` runs the test command, the latency match, the flow through global placement, the early sign-off and the bad-input cases.
