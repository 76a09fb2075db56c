{
  "top": "rid_imager",
  "files": [
    "rtl/rid_sync.sv",
    "rtl/rid_reset_sync.sv",
    "rtl/rid_clock_gate.sv",
    "rtl/rid_sram_256x128.sv",
    "rtl/rid_sram_64x28.sv",
    "rtl/rid_regfile_64x64.sv",
    "rtl/rid_regfile_32x46.sv",
    "rtl/rid_regfile_128x64.sv",
    "rtl/rid_ingress_skid.sv",
    "rtl/rid_ingress.sv",
    "rtl/rid_history.sv",
    "rtl/rid_kernel.sv",
    "rtl/rid_feeder.sv",
    "rtl/rid_lane_front.sv",
    "rtl/rid_fft_butterfly.sv",
    "rtl/rid_fft_memory_stage.sv",
    "rtl/rid_fft_register_stage.sv",
    "rtl/rid_fft_twiddle_rom.sv",
    "rtl/rid_fft_twiddle.sv",
    "rtl/rid_fft.sv",
    "rtl/rid_output_score.sv",
    "rtl/rid_output_table.sv",
    "rtl/rid_output_pack.sv",
    "rtl/rid_output.sv",
    "rtl/rid_lane_sequencer.sv",
    "rtl/rid_lane.sv",
    "rtl/rid_egress_write.sv",
    "rtl/rid_egress_read.sv",
    "rtl/rid_egress.sv",
    "rtl/rid_imager.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "fab_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rid_imager_tb",
    "files": [
      "model/rid_model_pkg.sv",
      "tb/rid_bench_pkg.sv",
      "tb/rid_imager_tb.sv",
      "tb/rid_stream_checker.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=windows +seed=1",
      "+test=config +seed=1",
      "+test=extremes +seed=1",
      "+test=core_reset +seed=1",
      "+test=core_reset +seed=2",
      "+test=fab_reset +seed=1",
      "+test=fab_reset +seed=2",
      "+test=random +seed=3",
      "+test=resets +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rid_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x28",
    "fakeregfile_64x64",
    "fakeregfile_32x46",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_core_cycles_per_distribution",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
