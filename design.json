{
  "top": "mopti_pse",
  "files": [
    "rtl/pse_pkg.sv",
    "rtl/pse_sync.sv",
    "rtl/pse_reset_sync.sv",
    "rtl/pse_clock_gate.sv",
    "rtl/pse_sram_256x128.sv",
    "rtl/pse_sram_256x34.sv",
    "rtl/pse_rf_64x64.sv",
    "rtl/pse_ingress.sv",
    "rtl/pse_cmd_queue.sv",
    "rtl/pse_dispatch.sv",
    "rtl/pse_tracker.sv",
    "rtl/pse_entry_cache.sv",
    "rtl/pse_update.sv",
    "rtl/pse_axi_master.sv",
    "rtl/pse_core.sv",
    "rtl/pse_flush_seq.sv",
    "rtl/pse_cpl_queue.sv",
    "rtl/pse_cfg.sv",
    "rtl/pse_mbist.sv",
    "rtl/mopti_pse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "fabric_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mopti_pse_tb",
    "files": [
      "tb/pse_tb_pkg.sv",
      "tb/pse_ref_model.sv",
      "tb/pse_tb_clock_reset.sv",
      "tb/pse_tb_axi_memory.sv",
      "tb/pse_tb_agents.sv",
      "tb/pse_tb_flush_responder.sv",
      "tb/pse_tb_completion_checker.sv",
      "tb/pse_tb_scoreboard.sv",
      "tb/mopti_pse_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=hits",
      "+test=misses",
      "+test=rules",
      "+test=shootdown",
      "+test=ordering",
      "+test=pressure",
      "+test=resets",
      "+test=resets +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=bist",
      "+test=bist_fail +bist_fault=3 +bist_queue_fault=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/pse_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x34",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_interval_cycles",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
