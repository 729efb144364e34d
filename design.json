{
  "top": "twinspot_sched",
  "files": [
    "rtl/twinspot_pkg.sv",
    "rtl/ahb_regs.sv",
    "rtl/bank_queue.sv",
    "rtl/bank_timing.sv",
    "rtl/bank_window.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_gen.sv",
    "rtl/command_encoder.sv",
    "rtl/fakeregfile_64x64.sv",
    "rtl/front_end.sv",
    "rtl/picker.sv",
    "rtl/rank_compute.sv",
    "rtl/rank_engine.sv",
    "rtl/rank_events.sv",
    "rtl/rank_force.sv",
    "rtl/rank_ram.sv",
    "rtl/rank_vector.sv",
    "rtl/refresh.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_node.sv",
    "rtl/sync_2ff.sv",
    "rtl/twinspot_sched.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_mc",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_mc_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fe_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_q_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "twinspot_sched_tb",
    "files": [
      "tb/ref_model.sv",
      "tb/bench_pkg.sv",
      "tb/home_agent.sv",
      "tb/dfi_checker.sv",
      "tb/phase_checker.sv",
      "tb/ring_nodes.sv",
      "tb/ahb_master.sv",
      "tb/twinspot_sched_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=reset_fe",
      "+test=reset_mc",
      "+test=reset_q",
      "+test=reset_h +seed=22",
      "+test=div_sync",
      "+test=ring",
      "+test=ordering",
      "+test=refresh",
      "+test=timing",
      "+test=credits",
      "+test=fr_fcfs"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/ref_model.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
