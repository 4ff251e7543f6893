# Peppercorn-SRA stateful counter stage

`sra_stage` is one stage of the stateful telemetry pipeline of a 400G SmartNIC. It keeps epoch-versioned 64-bit counters for four update pipes of 192 indices each, with two copies of every counter so that a `FLIP` freezes a snapshot while counting goes on. A scan engine streams the frozen snapshot on a 128-bit AXI4-Stream in the pipes' idle slots, an AXI4-Lite slave on `clk_cfg` takes commands and settings, and the 577-bit host-DMA completion bus passes through in exactly two register stages. The block is flat, on ASAP7 at 1.06 GHz (943 ps), on 24 two-port `fakeregfile_64x64` macros of the new memory release.

<img src="runs/route_192_k.png" width="420" alt="Routed layout at 192 indices: three horizontal bands, the 24 register files in eight columns of three">

The specification is `doc/plan.rst`, the port and register behaviour `doc/interface.rst`, the review table `doc/design_review.rst` and the integration notes `doc/integration.rst`.

## Status

The design is **not signed off**. It has been taken to a routed, streamed layout twice, and a whole sign-off run has been made on each (runs I and K, `runs/signoff_first.rst` and `runs/signoff_second.rst`). Those runs were made on the build folder, not by `make signoff` from a clean checkout. The RTL is not frozen. The figures below are from run K, built from commit `6ef09bc`.

| Target | Limit | Measured | Where | State |
|---|---|---|---|---|
| Throughput | 3.75 updates per cycle | 3.75 | bench `test=workload` | met |
| Update latency | at most 6 cycles, identical to the reference model | 6, identical on 33,397 responses | bench, `make latency` | met |
| Snapshot time | 2,100 cycles per 128 indices | 3,081 cycles for 192 (2,054 per 128) | bench `test=workload` | met |
| clk_core setup, SS 0.63 V 100 C, OCV | 943 ps | -20.0 ps on 45 endpoints, `rst_core_n` into the tag resets | sign-off `slack` | open |
| Hold, all corners | 0 | +3.9 ps worst | sign-off `slack` | met |
| clk_cfg | 1,887 ps | met | sign-off `slack` | met |
| Port registers | within 5% of the mean arrival | within 21 ps | sign-off `clocks` | met |
| Slew | Liberty limits | 26 pins over at SS (worst 400 ps against 320 ps), 1 at TT and FF | sign-off `electrical` | open |
| SLVT share | at most 32% of cells | 13.4% (run I) | `scripts/slvt_share.tcl` | met in run I |
| Static IR drop | at most 2% on VDD and VSS, 2.5 mW per macro | 1.33% at 236.2 mW | sign-off `ir` | met |
| Outline | 1.3:1 at 50% starting utilization | 168.48 by 129.60 um, 1.300, 49.8% | `scripts/check_outline.tcl` | met, fixed at RTL freeze |
| Routing layers | signals M1 to M7, M8 and M9 power | held | sign-off `routing` | met |
| DRC and LVS | no class of error beyond a stock block's | clean | sign-off `drc`, `lvs` | met |
| Equivalence, gate simulation | | pass | sign-off `equiv`, `rtl`, `gatesim` | met |
| Scan | 16 balanced chains | 16 chains of 499 and 498 flops, shifted through in simulation | `scripts/scan_shift.py`, globally routed netlist of run I | met in run I |
| Reset to known outputs | no unknown control output after reset | none, RTL and netlist | `scripts/xcheck.py` | met in run I |
| Withdrawn macro | no 128x64 macro in kit view or netlist | none | `scripts/check_kit.sh` | met |
| Size | about 50,000 instances | 47,852 placed cells plus 24 macros | sign-off `placement` | met |

The own scan, reset, SLVT and outline checks were run on run I's layout and not yet on run K's. Timing that involves the register files rests on their typical-only view with a 10% derate, so it is an estimate.

Closed: the specification, the Murphi models (`make model`), the reference model and latency match, the testbench (eleven runs, 100% of lines, two mutant survivors, both listed below), IR drop, and the flow to GDS with its checks in CI.

Open, and listed in `signoff/pending`: setup at SS and slew. Also open: a whole `make signoff` from a clean checkout, and RTL freeze.

Known weaknesses:

- The copy-B valid tags can never be observed. Copy B is always written before it is first read, because the live select only moves to a copy by writing it. Their mutant (pipe 1 `valid_b`) therefore survives every test, and the 768 flops could be removed in a later revision.
- EPOCH bit 18 needs 2^18 flips to reach, so its stuck-at mutant survives.
- The bench accepts either outcome in the few windows that the interface leaves open (`tb/README.rst`).
- The floorplan check's branch for routed wires above M7 has not yet been shown to fail on a bad input.
- The scan shift and reset checks run without delays, so hold on shift paths rests on static timing in `shift` mode.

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
| `make final` | The flow from RTL to GDS |
| `make signoff` | Rebuild to GDS, write the hand-off views, run the whole sign-off and the own checks |
| `make handoff` | LEF, Liberty per corner, netlist, SPEF, SDC, GDS and pin order in `build/handoff/` |
| `make own-check-faults` | Shows that the project's own checks refuse their bad inputs |

`build/` may be a link to a folder elsewhere. `.ci/run` runs the test command, the latency match, the flow through global placement, the early sign-off and the bad-input cases.
