{
  "top": "houstonia_svr",
  "files": [
    "rtl/svr_sync.sv",
    "rtl/svr_clock_gate.sv",
    "rtl/svr_sram_256x128.sv",
    "rtl/svr_sram_256x64.sv",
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
    "rtl/svr_partition.sv",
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
    "rtl/houstonia_svr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "clk_reg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "houstonia_svr_tb",
    "files": [
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/houstonia_svr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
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
      "+test=model +case=train_qam +lanes=8"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/svr_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "svr_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/houstonia_svr/config.mk",
    "sdc": [
      "flow/houstonia_svr/houstonia_svr.sdc"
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
