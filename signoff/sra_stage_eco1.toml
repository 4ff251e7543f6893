include = ["signoff/sra_stage.limits.toml", "signoff/sra_stage.common.toml"]
name = "sra_stage_eco1"
design = "eco/design.json"

[vars]
flow = "build/flow"
eco = "build/eco1/flow"

[files]
synth = "$eco/results/asap7/sra_stage/base/1_2_yosys.v"
odb = "$eco/results/asap7/sra_stage/eco1/6_final.odb"
gds = "$eco/results/asap7/sra_stage/eco1/6_final.gds"

# Release 1.0's final layout, kept but for the new gates and their nets
[frozen]
start = "$flow/results/asap7/sra_stage/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# Size of the change, derived in the ECO's run record
# Gates: an inverter beside each of the 32 counter bits, with a buffer where its wire to
# the slave is long, one gate before each of the 32 read data registers, four byte selects,
# and six for the offset decode and the response, so at most 106. Nets: one new output for
# each gate, the 75 existing nets that gain or lose a pin, at most four more whose pins the
# router finds without access point, and at most one neighbour moved by the router for each
# new gate, so at most 291.
[[goal]]
figure = "cells_added"
max = 106

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 291

# Timing of the ECO: setup met at SS and hold at least 5 ps at FF, in func and shift
[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.005

# Mutants of the changed logic, planted in the patched copy by hand, since the drawn mutants
# seldom land on its few lines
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

# Views of release 1.1, held equal to the ones that make eco1-handoff builds
[[rebuilt]]
committed = "views/1.1/sra_stage.lef"
built = "build/eco1/handoff/sra_stage.lef"

[[rebuilt]]
committed = "views/1.1/sra_stage_*.lib"
built = "build/eco1/handoff/sra_stage_*.lib"

[[rebuilt]]
committed = "views/1.1/sra_stage_pins.csv"
built = "build/eco1/handoff/sra_stage_pins.csv"
