include = "signoff/sra_stage.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/sra_stage/base/1_2_yosys.v"
odb = "build/flow/results/asap7/sra_stage/base/6_final.odb"
gds = "build/flow/results/asap7/sra_stage/base/6_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["model/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["flow/constraints/sra_stage.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/sra_stage.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the flow after synthesis; the RTL ties scan_out low"

[power]
mode = "func"
workload = "test=workload"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from clk_cfg flops to clk_core flops"
