{
  "top": "sra_stage",
  "files": [
    "rtl/sra_clock_gate.sv",
    "rtl/sra_bank.sv",
    "rtl/sra_fifo.sv",
    "rtl/sra_pipe.sv",
    "rtl/sra_scan.sv",
    "rtl/sra_core_control.sv",
    "rtl/sra_config.sv",
    "rtl/sra_passthrough.sv",
    "rtl/sra_stage.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "clk_cfg",
      "period_ns": 1.886,
      "target_ns": 1.886
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "sra_stage_tb",
    "files": [
      "tb/sra_stage_scoreboard.sv",
      "tb/sra_stage_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=hazards",
      "+test=flip_edge",
      "+test=scan_fifo",
      "+test=abort",
      "+test=commands",
      "+test=axi,progress",
      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_cfg +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+13",
      "+test=random +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=epoch"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sra_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/sra_stage.sdc"
    ]
  },
  "goal": {
    "figure": "bench_updates_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
