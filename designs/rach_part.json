{
  "top": "rach_part",
  "files": [
    "rtl/rach_pkg.sv",
    "rtl/rach_sram_256x128.sv",
    "rtl/rach_clock_gate.sv",
    "rtl/rach_carry_save.sv",
    "rtl/rach_square_parts.sv",
    "rtl/rach_lag_engine.sv",
    "rtl/rach_sequence_signs.sv",
    "rtl/rach_staging.sv",
    "rtl/rach_window_writer.sv",
    "rtl/rach_neighbor_add.sv",
    "rtl/rach_search_control.sv",
    "rtl/rach_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.625,
      "target_ns": 0.625
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rach_tb",
    "files": [
      "rtl/rach_float_pkg.sv",
      "rtl/rach_cfar.sv",
      "rtl/rach_chain_pipe.sv",
      "rtl/rach_desc_queue.sv",
      "rtl/rach_energy_store.sv",
      "rtl/rach_float_encode.sv",
      "rtl/rach_noise_mean.sv",
      "rtl/rach_peak_interp.sv",
      "rtl/rach_peak_list.sv",
      "rtl/rach_peak_scan.sv",
      "rtl/rach_reg_bridge.sv",
      "rtl/rach_regfile.sv",
      "rtl/rach_reset_pipe.sv",
      "rtl/rach_reset_sync.sv",
      "rtl/rach_result_format.sv",
      "rtl/rach_result_queue.sv",
      "rtl/rach_search_scheduler.sv",
      "rtl/rach_stream_slice.sv",
      "rtl/rach_sync2.sv",
      "rtl/rach_window_queue.sv",
      "rtl/rach_window_stats.sv",
      "rtl/rach_top.sv",
      "tb/rach_tb_pkg.sv",
      "tb/rach_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=bursts",
      "+test=traffic +seed=1",
      "+test=backpressure +seed=2",
      "+test=energy",
      "+test=tlast",
      "+test=seqcommit",
      "+test=regs",
      "+test=regs +reg_period_ns=2",
      "+test=reset_main",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=workload"
    ],
    "instance": "dut.u_part_sw"
  },
  "spec": "doc/spec.rst",
  "model": "model/rach_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rach_part_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_window_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}