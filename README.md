# Peppercorn-SRA stateful counter stage

`sra_stage` is one stage of the stateful telemetry pipeline of a 400G SmartNIC. It keeps epoch-versioned 64-bit counters for four update pipes of 192 indices each, with two copies of every counter so that a `FLIP` freezes a snapshot while counting goes on. A scan engine streams the frozen snapshot on a 128-bit AXI4-Stream in the pipes' idle slots, an AXI4-Lite slave on `clk_cfg` takes commands and settings, and the 577-bit host-DMA completion bus passes through in exactly two register stages. The block is flat, on ASAP7 at 1.06 GHz (943 ps), on 24 two-port `fakeregfile_64x64` macros of the new memory release.

<img src="runs/route_192_q.png" width="420" alt="Final layout of run Q without fill: logic in three horizontal bands, the 24 register files in eight columns of three, the pass-through registers along the west and east edges">

The specification is `doc/plan.rst`, the port and register behaviour `doc/interface.rst`, the review table `doc/design_review.rst`, the integration guide `doc/integration.rst` and the rebank plan `doc/rebank.rst`.

## Status

The design is **signed off**: run Q, a whole `make signoff` from a clean checkout, ended `SIGNOFF PASS` (29 checks passed; frozen, antenna, rebuilt, levels and faults not applicable), and every own check passed (`runs/signoff_fifth.rst`). `signoff/pending` is empty and has been removed.

- Run Q is a whole `make signoff` from a fresh clone of commit `e956cf2`, with `build/` linked to an empty folder, at 8 threads. It built the layout to GDS in 105 minutes and stopped in the hand-off views on a fault of the output re-timing; after the fix (`0a9be0c`) was pulled into its checkout, `make signoff` went on there with the flow stages up to date (`runs/signoff_fifth.rst`). The figures below are from run Q unless a row names another run, and `runs/signoff.csv` is recorded from it. The design is flat, so sign-off's flat timing is the sign-off timing itself.
- Run P, the same at commit `9fcae18`, ended `SIGNOFF FAIL` on 27 scan-enable pins over the slew limit after the ECO's new route and on a stale pending row; its fixes are in run Q's commit.
- The fixes of this round sit in the stage where each miss arises: far flops get a sibling clock buffer in the tree stage, the ECO times setup as `func` does and hold in both modes, keeps 5 ps of hold in every step, sizes to a slew 15% under the limit and splits wire-bound nets, and leaves flops out of its threshold swaps.

**RTL freeze.** The RTL is frozen at commit `124e341` (the registered tag reset, the last change that the sign-off runs called for). `flow/scripts/outline.tcl` (`make outline`) on the frozen netlist gives 5,590 um2 of cells with scan flops and 5,618 um2 of macros, so 50% starting utilization at 1.3:1 is a core of 170.64 by 131.76 um (aspect 1.295) in a die of 174.96 by 136.08 um (aspect 1.286, 23,809 um2), now a goal of the locked limits. A later RTL change needs a reason from a report, a review or a failing test.

| Target | Limit | Measured (run Q) | Where | State |
|---|---|---|---|---|
| Throughput | 3.75 updates per cycle | 3.75 | bench `test=workload` | met |
| Update latency | at most 6 cycles, identical to the reference model | 6, identical on 33,397 responses (RTL and final netlist) | bench, `make latency`, `make latency-netlist` | met |
| Snapshot time | 2,100 cycles per 128 indices | 3,081 cycles for 192 (2,054 per 128) | bench `test=workload` | met |
| clk_core setup, SS 0.63 V 100 C, OCV | 943 ps | +8.2 ps worst | sign-off `slack` | met |
| Hold, all corners, `func` and `shift` | 0, with 5 ps kept by the flow | +5.1 ps worst (FF) | sign-off `slack` | met |
| clk_cfg | 1,887 ps | met | sign-off `slack` | met |
| Port registers | within 47 ps of the mean arrival | within 29.9 ps | sign-off `clocks` | met |
| Clock slew | 60 ps at TT (sign-off's `clocks` limit) | 33.1 ps | sign-off `clocks` | met |
| Slew | Liberty limits | no pin over | sign-off `electrical` | met |
| SLVT share | at most 32% of cells | 3.9% of 48,681 | `scripts/slvt_share.tcl` | met |
| Static IR drop | at most 2% on VDD and VSS, 2.5 mW per macro | 1.34% (9.39 mV) at 236.9 mW | sign-off `ir`, `power` | met |
| Outline | 1.3:1 at 50% starting utilization | 170.64 by 131.76 um, 1.295, 49.85%; final 55.34% | `scripts/check_outline.tcl` | met, fixed at RTL freeze |
| Die area | at most 23,809 um2 | 23,808.6 um2 | sign-off `goals` | met |
| Routing layers | signals M1 to M7, M8 and M9 power | held | sign-off `routing` | met |
| Routing rules | none broken | no marker | sign-off `routing` | met |
| DRC and LVS | no class of error beyond a stock block's | clean | sign-off `drc`, `lvs` | met |
| Equivalence, gate simulation | | pass | sign-off `equiv`, `rtl`, `gatesim` | met |
| Scan | 16 balanced chains | 16 chains of 499 and 498 flops, shifted through on the final netlist | `scripts/scan_shift.py` | met |
| Reset to known outputs | no unknown control output after reset | none, RTL and final netlist | `scripts/xcheck.py` | met |
| Withdrawn macro | no 128x64 macro in kit view or netlist | none | `scripts/check_kit.sh` | met |
| Size | about 50,000 instances | 48,681 placed cells plus 24 macros | sign-off `placement` | met |
| Coverage | 90% of lines and branches | 100% of lines, 99.3% of branches | sign-off `coverage` | met |
| Mutants | every mutant caught or shown equivalent | 50 of 50 caught | sign-off `mutants` | met |

Timing that involves the register files rests on their typical-only view with a 10% derate, so it is an estimate, and so are power and IR drop, of which the register files' Liberty gives about 200 mW.

Closed: the specification, the Murphi models (`make model`), the reference model and latency match on RTL and final netlist, the testbench (twelve runs, every mutant caught), RTL freeze, and sign-off of the design: setup, hold with 5 ps kept in `func` and `shift`, slew, clocks, IR drop, routing, DRC and LVS, all in run Q from a clean checkout. The hand-off views are written and checked by `make handoff`, `make abstract-check` and `make model-check` (`doc/integration.rst`).

Open: the committed views and their `[[rebuilt]]` entries, and release 1.0. Views from one run will not equal those of the next until the flow repeats exactly (runs P and Q differ from detailed placement on). Hold at FF has 5.1 ps, just over the flow's 5 ps floor; the ECO's new route had taken it from 10.0 to 4.7 ps.

Known weaknesses:

- The 768 copy-B valid tags (`valid_b`) cannot be observed at any port when they are set too often. The live select moves to copy B only with a write to copy B, which sets its tag at the same edge, so copy B is always written before it is first read. A mutant that only sets these tags more often (held at one, or without reset) is therefore equivalent, and the tags could be removed in a later revision. A mutant that withholds a set is observable, and the last case of the `flip_edge` run catches it (`tb/README.rst`).
- The bench accepts either outcome in the few windows that the interface leaves open (`tb/README.rst`).
- The scan shift and reset checks run without delays, so hold on shift paths rests on static timing in `shift` mode.
- The ECO stage routes every signal net again when it sizes (the router takes up every net on a routed database), which moves setup and slew; it therefore sizes to a slew margin and swaps thresholds only after that route. Slew at a pin that a port drives is reported, not repaired.
- The router can leave a routing-rule marker that its own final count misses (run O); no check in the flow catches it before sign-off.
- Two whole runs of the same flow at 8 threads (P and Q) placed the design differently, so the flow does not repeat exactly from run to run.
- The floorplan check's branch for routed wires is shown failing on a placed database with a wire added on M8 (`tests/cases/floorplan_signal_m8.tcl`), not on a routed one.

## Tools

The project needs the machine's `signoff` command (its sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with Yosys and OpenROAD, Verilator, Icarus Verilog, KLayout's Python module in `$PYTHON_EXE`, Python 3 and, for `make model` only, rumur from Debian. It uses only the ASAP7 kit.

## Running

| Command | What it does |
|---|---|
| `make test` | The test command: lock, design, bench, coverage and mutants through `signoff run`; the goals are judged by `make signoff`, since the die-area goal needs the layout |
| `make latency` | Latency match of the RTL against the reference model |
| `make model` | Murphi models (outside CI, about a minute) |
| `make synth`, `make floorplan`, `make place` | Flow stages into `build/flow/` |
| `make flow-check` | CI's flow through global placement, with the placement and floorplan checks |
| `make early` | `signoff run --early` on the globally placed database |
| `make final` | The flow from RTL to GDS, with the ECO stage on the routed design (`flow/scripts/eco.tcl`, `eco_final.tcl`) |
| `make signoff` | Rebuild to GDS, write the hand-off views, run the whole sign-off and the own checks |
| `make handoff` | LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode, GDS and pin order in `build/handoff/` |
| `make abstract-check`, `make model-check` | The abstract's pin and obstruction layers; the Liberty models against flat port timing at SS and FF |
| `make latency-netlist` | Latency match of the final netlist against the reference model |
| `make views` | Checks the abstract, the models and the pin order and copies them into `views/` |
| `make own-check-faults` | Shows that the project's own checks refuse their bad inputs |

`build/` may be a link to a folder elsewhere. `.ci/run` runs the test command, the latency match, the flow through global placement, the early sign-off and the bad-input cases.
