{
  "top": "carlow_lpm",
  "files": [
    "rtl/lpm_pkg.sv",
    "rtl/lpm_sram_256x128.sv",
    "rtl/lpm_clock_gate.sv",
    "rtl/lpm_stage.sv",
    "rtl/lpm_node_bank.sv",
    "rtl/lpm_config_queue.sv",
    "rtl/lpm_result_stage.sv",
    "rtl/lpm_partition.sv",
    "rtl/lpm_sync.sv",
    "rtl/lpm_reset_distribution.sv",
    "rtl/lpm_spine_pipe.sv",
    "build/eco/source/rtl/lpm_config_decoder.sv",
    "rtl/lpm_config_broadcast.sv",
    "rtl/lpm_credit_return.sv",
    "rtl/carlow_lpm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.72,
      "target_ns": 0.72
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "carlow_lpm_tb",
    "files": [
      "tb/fakeram_256x128.sv",
      "tb/lpm_tb_pkg.sv",
      "build/eco/source/tb/carlow_lpm_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/source/tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=basic",
      "+test=review +seed=1",
      "+test=review +seed=2",
      "+test=mapchange +seed=1",
      "+test=mapchange +seed=2",
      "+test=reset +seed=1",
      "+test=reset +seed=2",
      "+test=fullload",
      "+test=workload",
      "+test=banks",
      "+test=retry +seed=1",
      "+test=retry +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/source/model/__main__.py",
  "macros": [
    "fakeram_256x128",
    "lpm_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/carlow_lpm/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_min_pipe_mpps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
