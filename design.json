{
  "top": "ouray_mer",
  "files": [
    "rtl/sync_2ff.v",
    "rtl/sync_4ff.v",
    "rtl/rst_sync.v",
    "rtl/clear_sync.v",
    "rtl/clock_gate.v",
    "rtl/sram_512x32.v",
    "rtl/sram_256x32.v",
    "rtl/cdc_fifo.v",
    "rtl/smp_ingest.v",
    "rtl/cfg_regs.v",
    "rtl/chn_ingest.v",
    "rtl/sequencer.v",
    "rtl/fft_agu.v",
    "rtl/fft_butterfly.v",
    "rtl/eq_slicer.v",
    "rtl/separator.v",
    "rtl/power_acc.v",
    "rtl/res_out.v",
    "rtl/ouray_mer.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "clk_demod",
      "period_ns": 19.531,
      "target_ns": 19.531
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_demod_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ouray_mer_tb",
    "files": [
      "tb/ouray_mer_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=clean",
      "+test=fullscale",
      "+test=regs",
      "+test=reset_core",
      "+test=reset_demod",
      "+test=reset_both",
      "+test=order",
      "+test=badpkt",
      "+test=chn",
      "+test=stall",
      "+test=numbers"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ouray_mer_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}