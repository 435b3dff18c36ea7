{
  "top": "ldb_core",
  "files": [
    "rtl/ldb_pkg.sv",
    "rtl/ldb_clock_gate.sv",
    "rtl/ldb_sync2.sv",
    "rtl/ldb_retime_fifo.sv",
    "rtl/ldb_write_path.sv",
    "rtl/ldb_read_path.sv",
    "rtl/ldb_rank_settings.sv",
    "rtl/ldb_pattern_gen.sv",
    "rtl/ldb_compare.sv",
    "rtl/ldb_sweep_ctrl.sv",
    "rtl/ldb_eye_map_ram.sv",
    "rtl/ldb_eye_lane.sv",
    "rtl/ldb_run_merge.sv",
    "rtl/ldb_eye_analysis.sv",
    "rtl/ldb_training.sv",
    "rtl/ldb_mpr_readback.sv",
    "rtl/ldb_nibble.sv",
    "rtl/ldb_bcom_decoder.sv",
    "rtl/ldb_cw_file.sv",
    "rtl/ldb_cmd_pipe.sv",
    "rtl/ldb_train_seq.sv",
    "rtl/ldb_core.sv",
    "models/fakeram7_64x256.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "dqs_clk_0",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "dqs_clk_1",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "dqs_clk_2",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "dqs_clk_3",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "dqs_clk_4",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "dqs_clk_5",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "mdqs_clk_0",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "mdqs_clk_1",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "mdqs_clk_2",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "mdqs_clk_3",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "mdqs_clk_4",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "mdqs_clk_5",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ldb_core_tb",
    "files": [
      "model/ldb_model.sv",
      "tb/ldb_bench_pkg.sv",
      "tb/ldb_strobe_phy.sv",
      "tb/ldb_core_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=rank_switch",
      "+test=strobe",
      "+test=chip_reset",
      "+test=strobe_reset",
      "+test=cw_traffic",
      "+test=train_dram",
      "+test=train_host",
      "+test=train_1d",
      "+test=slip",
      "+test=mpr_sweep",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ldb_model.sv",
  "macros": [
    "fakeram7_64x256",
    "ldb_nibble"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ldb_core/config.mk",
    "sdc": [
      "constraints/ldb_core_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
