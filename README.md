# Peppercorn-SRA stateful counter stage

`sra_stage` is one stage of the stateful telemetry pipeline of a 400G SmartNIC. It keeps epoch-versioned 64-bit counters for four update pipes of 192 indices each, with two copies of every counter so that a `FLIP` freezes a snapshot while counting goes on. A scan engine streams the frozen snapshot on a 128-bit AXI4-Stream in the pipes' idle slots, an AXI4-Lite slave on `clk_cfg` takes commands and settings, and the 577-bit host-DMA completion bus passes through in exactly two register stages. The block is flat, on ASAP7 at 1.06 GHz (943 ps), on 24 two-port `fakeregfile_64x64` macros of the new memory release.

<img src="runs/route_192_o.png" width="420" alt="Routed layout of run O: three horizontal bands, the 24 register files in eight columns of three">

The specification is `doc/plan.rst`, the port and register behaviour `doc/interface.rst`, the review table `doc/design_review.rst` and the integration notes `doc/integration.rst`.

## Status

The design is **not signed off**. Its last sign-off run (run O, `runs/signoff_fourth.rst`) ended `SIGNOFF FAIL` with 27 checks passed and one failed: `routing`, on a single corner-spacing marker on M2, now a pending row. Setup, hold, slew, clocks, DRC, LVS, equivalence, gate simulation, power and IR drop pass there.

- One whole `make signoff` has run from a clean checkout: run M, commit `13cc2dd`, 2 h 57 min (`runs/signoff_third.rst`). It ended `SIGNOFF FAIL` (22 passed; routing, DRC, LVS, clocks and record failed; setup -2.1 ps and slew open), with every own check passing. Its causes were fixed in the ECO stage.
- Runs N and O restart run M at the ECO stage, on the build folder, with the scripts of commit `37da270`; only the fill and final stages changed, so they are what `make final` gives at that commit. The sign-off run of run O (`signoff run ... --record`) and its own checks ran on the build folder, not from a clean checkout.
- The figures below are from run O unless a row names another run. The design is flat, so sign-off's flat timing is the sign-off timing itself.

**RTL freeze.** The RTL is frozen at commit `124e341` (the registered tag reset, the last change that the sign-off runs called for). `flow/scripts/outline.tcl` (`make outline`) on the frozen netlist gives 5,590 um2 of cells with scan flops and 5,618 um2 of macros, so 50% starting utilization at 1.3:1 is a core of 170.64 by 131.76 um (aspect 1.295, 49.8%); `scripts/check_outline.tcl` measured that outline in runs M and O (49.85% starting, aspect 1.2951). A later RTL change needs a reason from a report, a review or a failing test.

| Target | Limit | Measured | Where | State |
|---|---|---|---|---|
| Throughput | 3.75 updates per cycle | 3.75 | bench `test=workload` | met |
| Update latency | at most 6 cycles, identical to the reference model | 6, identical on 33,397 responses | bench, `make latency` | met |
| Snapshot time | 2,100 cycles per 128 indices | 3,081 cycles for 192 (2,054 per 128) | bench `test=workload` | met |
| clk_core setup, SS 0.63 V 100 C, OCV | 943 ps | +13.2 ps worst | sign-off `slack` | met |
| Hold, all corners | 0 | +0.5 ps worst (FF) | sign-off `slack` | met, no margin |
| clk_cfg | 1,887 ps | met | sign-off `slack` | met |
| Port registers | within 47 ps of the mean arrival | within 30.9 ps | sign-off `clocks` | met |
| Clock slew | 60 ps at TT (SDC) | 37.7 ps | sign-off `clocks`; flow report 44.9 ps | met |
| Slew | Liberty limits | no pin over | sign-off `electrical` | met |
| SLVT share | at most 32% of cells | 4.0% of 48,507 | `scripts/slvt_share.tcl` | met |
| Static IR drop | at most 2% on VDD and VSS, 2.5 mW per macro | 1.34% (9.4 mV) at 237.0 mW | sign-off `ir`, `power` | met |
| Outline | 1.3:1 at 50% starting utilization | 170.64 by 131.76 um, 1.295, 49.85%; final 55.3% | `scripts/check_outline.tcl` | met, fixed at RTL freeze |
| Routing layers | signals M1 to M7, M8 and M9 power | held | sign-off `routing` | met |
| Routing rules | none broken | 1 corner-spacing marker on M2 | sign-off `routing` | open (pending) |
| DRC and LVS | no class of error beyond a stock block's | clean | sign-off `drc`, `lvs` | met |
| Equivalence, gate simulation | | pass | sign-off `equiv`, `rtl`, `gatesim` | met |
| Scan | 16 balanced chains | 16 chains of 499 and 498 flops, shifted through on the final netlist | `scripts/scan_shift.py` | met |
| Reset to known outputs | no unknown control output after reset | none, RTL and final netlist | `scripts/xcheck.py` | met |
| Withdrawn macro | no 128x64 macro in kit view or netlist | none | `scripts/check_kit.sh` | met |
| Size | about 50,000 instances | 48,507 placed cells plus 24 macros | sign-off `placement` | met |
| Coverage | 90% of lines and branches | 100% of lines, 99.3% of branches | sign-off `coverage` | met |

Timing that involves the register files rests on their typical-only view with a 10% derate, so it is an estimate.

Closed: the specification, the Murphi models (`make model`), the reference model and latency match, the testbench (eleven runs, two mutant survivors, both listed below), RTL freeze, setup, hold, slew, clocks, IR drop, DRC and LVS on run O, one whole `make signoff` from a clean checkout (run M), and the flow to GDS with its ECO stage.

Open, in `signoff/pending`: one routing marker (corner spacing on M2 between `net10204` and `net11808` in run O). Also open: run O's result has not been reproduced by a whole `make signoff` from a clean checkout of `37da270` or later; hold at FF has 0.5 ps of margin.

Known weaknesses:

- The copy-B valid tags can never be observed. Copy B is always written before it is first read, because the live select only moves to a copy by writing it. Their mutant (pipe 1 `valid_b`) therefore survives every test, and the 768 flops could be removed in a later revision.
- EPOCH bit 18 needs 2^18 flips to reach, so its stuck-at mutant survives.
- The bench accepts either outcome in the few windows that the interface leaves open (`tb/README.rst`).
- The scan shift and reset checks run without delays, so hold on shift paths rests on static timing in `shift` mode.
- The ECO stage routes every signal net again when it sizes (the router takes up every net on a routed database), which moves setup by about 10 ps; only threshold swaps, which need no routing, follow that route. Slew at a pin that a port drives is reported, not repaired.
- The ECO judges timing with `scan_en` free, so its worst path can be a scan-enable path that sign-off's `func` mode holds constant.
- The floorplan check's branch for routed wires is shown failing on a placed database with a wire added on M8 (`tests/cases/floorplan_signal_m8.tcl`), not on a routed one.

## Tools

The project needs the machine's `signoff` command (its sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with Yosys and OpenROAD, Verilator, Icarus Verilog, KLayout's Python module in `$PYTHON_EXE`, Python 3 and, for `make model` only, rumur from Debian. It uses only the ASAP7 kit.

## Running

| Command | What it does |
|---|---|
| `make test` | The test command: lock, design, bench, coverage, mutants and goals through `signoff run` |
| `make latency` | Latency match of the RTL against the reference model |
| `make model` | Murphi models (outside CI, about a minute) |
| `make synth`, `make floorplan`, `make place` | Flow stages into `build/flow/` |
| `make flow-check` | CI's flow through global placement, with the placement and floorplan checks |
| `make early` | `signoff run --early` on the globally placed database |
| `make final` | The flow from RTL to GDS, with the ECO stage on the routed design (`flow/scripts/eco.tcl`, `eco_final.tcl`) |
| `make signoff` | Rebuild to GDS, write the hand-off views, run the whole sign-off and the own checks |
| `make handoff` | LEF, Liberty per corner, netlist, SPEF, SDC, GDS and pin order in `build/handoff/` |
| `make own-check-faults` | Shows that the project's own checks refuse their bad inputs |

`build/` may be a link to a folder elsewhere. `.ci/run` runs the test command, the latency match, the flow through global placement, the early sign-off and the bad-input cases.
