{
  "top": "mro_part",
  "files": [
    "rtl/common/mro_pkg.sv",
    "rtl/common/mro_clock_gate.sv",
    "rtl/common/mro_sram_128x64.sv",
    "rtl/part/mro_part_arbiter.sv",
    "rtl/part/mro_part_head.sv",
    "rtl/part/mro_part_refill.sv",
    "rtl/part/mro_part_scoreboard.sv",
    "rtl/part/mro_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "kratie_mro_tb",
    "files": [
      "rtl/common/mro_pkg.sv",
      "rtl/common/mro_async_fifo.sv",
      "rtl/common/mro_bit_sync.sv",
      "rtl/common/mro_reset_sync.sv",
      "rtl/top/kratie_mro.sv",
      "rtl/top/mro_completion_input.sv",
      "rtl/top/mro_config_regs.sv",
      "rtl/top/mro_count_bank.sv",
      "rtl/top/mro_decrement_crossbar.sv",
      "rtl/top/mro_delay.sv",
      "rtl/top/mro_enqueue_steer.sv",
      "rtl/top/mro_error_collect.sv",
      "rtl/top/mro_error_counter.sv",
      "rtl/top/mro_free_return_lane.sv",
      "rtl/top/mro_pipe_reg.sv",
      "rtl/top/mro_release_lane.sv",
      "rtl/top/mro_release_notice.sv",
      "rtl/top/mro_skid_buffer.sv",
      "tb/kratie_mro_tb.vlt",
      "tb/mro_tb_pkg.sv",
      "tb/mro_ref_model.sv",
      "tb/mro_thread_model.sv",
      "tb/mro_bm_model.sv",
      "tb/mro_tb_if.sv",
      "tb/mro_bench.sv",
      "tb/kratie_mro_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/100fs",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=fill",
      "+test=config",
      "+test=refcount",
      "+test=relstall",
      "+test=reset_core",
      "+test=reset_bm",
      "+test=reset_both",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "instance": "dut.u_part0"
  },
  "spec": "doc/specification.rst",
  "model": "tb/mro_ref_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mro_part/config.mk",
    "sdc": [
      "constraints/mro_part_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
