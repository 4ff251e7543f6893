include = ["signoff/sra_stage.limits.toml", "signoff/sra_stage.common.toml"]
design = "design.json"

[vars]
flow = "build/flow"

[files]
synth = "$flow/results/asap7/sra_stage/base/1_2_yosys.v"
odb = "$flow/results/asap7/sra_stage/base/6_final.odb"
gds = "$flow/results/asap7/sra_stage/base/6_final.gds"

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
