include = ["signoff/sra_stage.limits.toml", "signoff/sra_stage.common.toml"]
design = "design.json"

[vars]
flow = "build/flow"

[files]
synth = "$flow/results/asap7/sra_stage/base/1_2_yosys.v"
odb = "$flow/results/asap7/sra_stage/base/6_final.odb"
gds = "$flow/results/asap7/sra_stage/base/6_final.gds"

# Goals of release 1.2, derived in its run records
# Power on the bench's workload, with the register files' clocks gated: 121.0 mW estimated
# from release 1.1's breakdown, with 4 mW for the new layout and the gates' own buffers
[[goal]]
figure = "power_mw"
max = 125

# Hold at FF, in func and shift, with the 5 ps that the flow keeps
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.005

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.005

# Hand-made mutants of the SCAN_PROGRESS logic, since the drawn mutants seldom land on its
# few lines
[[fault]]
patch = "tests/cases/faults/progress_ungated.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/progress_gating_inverted.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/progress_offset.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/progress_unmapped.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/progress_pipes_swapped.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/progress_cleared_by_abort.patch"
fails = "bench"

# Hand-made faults that make register bits reach a read two clk_core cycles late
[[fault]]
patch = "tests/cases/faults/range_error_late.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/status_late.patch"
fails = "bench"

# Views that the top level takes, held equal to the ones that make handoff builds
[[rebuilt]]
committed = "views/1.2/sra_stage.lef"
built = "build/handoff/sra_stage.lef"

[[rebuilt]]
committed = "views/1.2/sra_stage_*.lib"
built = "build/handoff/sra_stage_*.lib"

[[rebuilt]]
committed = "views/1.2/sra_stage_pins.csv"
built = "build/handoff/sra_stage_pins.csv"
