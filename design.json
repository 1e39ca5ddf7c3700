{
  "top": "spgemm_engine",
  "files": [
    "rtl/spgemm_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/rbus_pipe.sv",
    "rtl/config_crossing.sv",
    "rtl/snapshot_crossing.sv",
    "rtl/ring_node.sv",
    "rtl/event_counters.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_abmp.sv",
    "rtl/sram_tptr.sv",
    "rtl/rf_acc.sv",
    "rtl/stream_input.sv",
    "rtl/ingest_a.sv",
    "rtl/ingest_b.sv",
    "rtl/isect_sched.sv",
    "rtl/nz_issue.sv",
    "rtl/bf16_mul.sv",
    "rtl/fp32_add.sv",
    "rtl/lane.sv",
    "rtl/window_dp.sv",
    "rtl/acc_ctrl.sv",
    "rtl/drain.sv",
    "rtl/spgemm_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "spgemm_tb",
    "files": [
      "tb/spgemm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 3,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1 +stop=boundary +stop_seed=11 +ring_vary",
      "+test=backpressure +seed=2 +case=revisit +a_gap=0 +b_gap=60 +c_drop=10 +stop=skid +stop_seed=12 +ring_ns=7.6 +ring_vary",
      "+test=backpressure +seed=9 +case=slot_reuse +c_drop=45 +c_stall=300 +stop=restart +stop_seed=13 +ring_ns=12.7 +ring_vary",
      "+test=directed +stop=malformed +stop_seed=14 +ring_ns=8.9 +ring_vary",
      "+test=directed +seed=3 +backpressure +stop=toggle +stop_seed=15 +ring_ns=11.3 +ring_vary",
      "+test=core_reset +seed=4 +stop=held +stop_seed=16 +ring_ns=9.3 +ring_vary",
      "+test=core_reset +seed=10 +stop=core_reset +stop_seed=17 +ring_ns=13 +ring_vary",
      "+test=ring_reset +seed=5 +stop=ring_reset +stop_seed=18 +ring_ns=7.1 +ring_vary",
      "+test=both_resets +seed=6 +ring_vary",
      "+test=ring +seed=7 +ring_ns=10.6 +ring_vary",
      "+test=config_cut +seed=8 +ring_ns=7.9 +ring_vary +cases=tests/cases/lines_wait_traffic +stops=25"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/spgemm_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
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
