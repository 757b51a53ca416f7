{
  "top": "tywyn_l1",
  "files": [
    "rtl/tywyn_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/sram_data.sv",
    "rtl/sram_tag.sv",
    "rtl/bank_data.sv",
    "rtl/bank_line_buffer.sv",
    "rtl/bank_lock_buffer.sv",
    "rtl/bank_miss.sv",
    "rtl/bank_pipe.sv",
    "rtl/bank_tags.sv",
    "rtl/tywyn_bank.sv",
    "rtl/ahb_regs.sv",
    "rtl/core_port.sv",
    "rtl/fill_evict_merge.sv",
    "rtl/merge_slice.sv",
    "rtl/reg_file.sv",
    "rtl/register_slice.sv",
    "rtl/req_xbar.sv",
    "rtl/reset_sync.sv",
    "rtl/rr_matrix_arbiter.sv",
    "rtl/rsp_xbar.sv",
    "rtl/tywyn_l1.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.851,
      "target_ns": 0.851
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tywyn_tb",
    "files": [
      "tb/tb_pkg.sv",
      "tb/miss_unit_model.sv",
      "tb/ref_model.sv",
      "tb/throughput_meter.sv",
      "tb/core_agent.sv",
      "tb/tb_env_pkg.sv",
      "tb/ahb_master_model.sv",
      "tb/bench_tests.sv",
      "tb/ahb_master.sv",
      "tb/bench_control.sv",
      "tb/tywyn_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=locks",
      "+test=data",
      "+test=link",
      "+test=ahb",
      "+test=reset +seed=1",
      "+test=reset +seed=2",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=8",
      "+test=random +seed=19",
      "+test=random +seed=20"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps"
  },
  "macros": [
    "tywyn_bank",
    "fakeram_256x128",
    "fakeram7_64x28"
  ],
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/tywyn_l1/func.sdc"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ref_model.sv",
  "platform": "asap7",
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
