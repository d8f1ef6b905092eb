{
  "top": "svr_partition",
  "files": [
    "rtl/svr_clock_gate.sv",
    "rtl/svr_sram_256x128.sv",
    "rtl/svr_adder.sv",
    "rtl/svr_compress.sv",
    "rtl/svr_multiplier.sv",
    "rtl/svr_fft_bank_map.sv",
    "rtl/svr_fft_butterfly.sv",
    "rtl/svr_fft_twiddle.sv",
    "rtl/svr_fft_twiddle_rom.sv",
    "rtl/svr_fft.sv",
    "rtl/svr_bin.sv",
    "rtl/svr_part_fifo.sv",
    "rtl/svr_part_ctl.sv",
    "rtl/svr_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "houstonia_svr_tb",
    "files": [
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram_256x64.sv",
      "rtl/svr_sync.sv",
      "rtl/svr_sram_256x64.sv",
      "rtl/svr_clocks.sv",
      "rtl/svr_regs_core.sv",
      "rtl/svr_regs_front.sv",
      "rtl/svr_regs.sv",
      "rtl/svr_mbist.sv",
      "rtl/svr_front.sv",
      "rtl/svr_dealer.sv",
      "rtl/svr_merge.sv",
      "rtl/svr_train_arith.sv",
      "rtl/svr_train_frame.sv",
      "rtl/svr_train_slicer.sv",
      "rtl/svr_train_transform.sv",
      "rtl/svr_train_twiddle.sv",
      "rtl/svr_train.sv",
      "rtl/houstonia_svr.sv",
      "tb/houstonia_svr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=idle",
      "+test=registers",
      "+test=reset_core +then=reset_core_ack",
      "+test=reset_reg",
      "+test=parking +then=train_pairing",
      "+test=bist +memory_fault=ffffff",
      "+test=model +case=basic",
      "+test=model +case=disp",
      "+test=model +case=train",
      "+test=model +case=train +lanes=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/svr_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/svr_partition/config.mk",
    "sdc": [
      "flow/svr_partition/svr_partition.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_512_samples",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
