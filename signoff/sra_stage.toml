include = ["signoff/sra_stage.limits.toml", "signoff/sra_stage.common.toml"]
design = "design.json"

[vars]
flow = "build/flow"

[files]
synth = "$flow/results/asap7/sra_stage/base/1_2_yosys.v"
odb = "$flow/results/asap7/sra_stage/base/6_final.odb"
gds = "$flow/results/asap7/sra_stage/base/6_final.gds"

# Views that the top level takes, held equal to the ones that make handoff builds
[[rebuilt]]
committed = "views/sra_stage.lef"
built = "build/handoff/sra_stage.lef"

[[rebuilt]]
committed = "views/sra_stage_*.lib"
built = "build/handoff/sra_stage_*.lib"

[[rebuilt]]
committed = "views/sra_stage_pins.csv"
built = "build/handoff/sra_stage_pins.csv"
