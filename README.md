# Peppercorn-SRA stateful counter stage

`sra_stage` is one stage of the stateful telemetry pipeline of a 400G SmartNIC. It keeps epoch-versioned 64-bit counters for four update pipes of 192 indices each, with two copies of every counter so that a `FLIP` freezes a snapshot while counting goes on. A scan engine streams the frozen snapshot on a 128-bit AXI4-Stream in the pipes' idle slots, an AXI4-Lite slave on `clk_cfg` takes commands and settings, and the 577-bit host-DMA completion bus passes through in exactly two register stages. The block is flat, on ASAP7 at 1.06 GHz (943 ps), on 24 two-port `fakeregfile_64x64` macros of the new memory release.

<img src="runs/place_192.png" width="420" alt="Placed layout at 192 indices: three horizontal bands, the 24 register files in eight columns of three">

The specification is `doc/plan.rst`, the port and register behaviour `doc/interface.rst`, the review table `doc/design_review.rst` and the integration notes `doc/integration.rst`.

## Status

The design is **not signed off**. It has been taken through placement at full size. The clock tree, routing, GDS and the whole sign-off run are still to come, and the RTL is not frozen.

| Target | Limit | Measured | Where | State |
|---|---|---|---|---|
| Throughput | 3.75 updates per cycle | 3.75 | bench `test=workload` | met in RTL simulation |
| Update latency | at most 6 cycles, identical to the reference model | 6, identical on 33,397 responses | bench, `make latency` | met in RTL simulation |
| Snapshot time | 2,100 cycles per 128 indices | 3,081 cycles for 192 (2,054 per 128) | bench `test=workload` | met in RTL simulation |
| clk_core setup, SS 0.63 V 100 C, OCV | 943 ps | worst slack +18.8 ps, ideal clocks, placement parasitics | run G | open: no clock tree yet |
| Hold, FF | 0 | -24.8 ps before the tree and its repair | run G | open |
| clk_cfg | 1,887 ps | met at placement | run G | open |
| Port budgets | per the limits | constraints pass `signoff run --early` | run G | open: judged only after the tree |
| SLVT share | at most 32% of cells | 15.0% | run G | open until the final netlist |
| Static IR drop | at most 2% on VDD and VSS | not run | | open |
| Outline | 1.3:1 at 50% starting utilization | 168.48 by 129.60 um core, 49.8% | run G | derived, fixed at RTL freeze |
| Routing layers | signals M1 to M7, M8 and M9 power | flow settings held by the floorplan check | CI | open until routing |
| Scan | 16 balanced chains | 16 chains of 499 and 498 flops | run G | chains not yet simulated |
| Withdrawn macro | no 128x64 macro in kit view or netlist | none | `scripts/check_kit.sh` | met |
| Size | about 50,000 instances | 42,711 placed, before tree and hold repair | run G | estimate |

The bench figures and the latency match come from commit `7903865`. Runs A to G are listed in `runs/README.rst`, and the placement figures of run G come from the flow as committed after that commit. Timing at placement uses the register files' typical-only view with a 10% derate, so it is an estimate.

Closed: the specification, the Murphi models of the command crossing and the pipe (`make model`), the reference model and latency match, the testbench (eleven runs, 100% of lines, mutants caught 27 of 30 and 20 of 20 in control logic as last run), and the flow through placement with its checks in CI.

Open: everything from the clock tree on, the whole sign-off run, the scan shift and four-state simulations, IR drop, the hand-off views, and RTL freeze. `signoff/pending` lists the open sign-off items.

Known weaknesses:

- The copy-B valid tags can never be observed. Copy B is always written before it is first read, because the live select only moves to a copy by writing it. Their mutant (pipe 1 `valid_b`) therefore survives every test, and the 768 flops could be removed in a later revision.
- EPOCH bit 18 needs 2^18 flips to reach, so its stuck-at mutant survives.
- The bench accepts either outcome in the few windows that the interface leaves open (`tb/README.rst`).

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
| `make own-check-faults` | Shows that the project's own checks refuse their bad inputs |

`build/` may be a link to a folder elsewhere. `.ci/run` runs the test command, the latency match, the flow through global placement, the early sign-off and the bad-input cases.
