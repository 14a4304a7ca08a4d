{
  "top": "ouray_mer",
  "files": [
    "build/eco/one/rtl/sync_2ff.v",
    "build/eco/one/rtl/sync_4ff.v",
    "build/eco/one/rtl/rst_sync.v",
    "build/eco/one/rtl/clear_sync.v",
    "build/eco/one/rtl/clock_gate.v",
    "build/eco/one/rtl/sram_512x32.v",
    "build/eco/one/rtl/sram_256x32.v",
    "build/eco/one/rtl/cdc_fifo.v",
    "build/eco/one/rtl/smp_ingest.v",
    "build/eco/one/rtl/cfg_regs.v",
    "build/eco/one/rtl/chn_ingest.v",
    "build/eco/one/rtl/sequencer.v",
    "build/eco/one/rtl/fft_agu.v",
    "build/eco/one/rtl/fft_butterfly.v",
    "build/eco/one/rtl/eq_slicer.v",
    "build/eco/one/rtl/separator.v",
    "build/eco/one/rtl/power_acc.v",
    "build/eco/one/rtl/res_out.v",
    "build/eco/one/rtl/ouray_mer.v"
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
      "+test=workload +cases=tests/cases/respin",
      "+test=clean +cases=tests/cases/respin_one",
      "+test=fullscale +cases=tests/cases/respin_one",
      "+test=regs +cases=tests/cases/respin",
      "+test=reset_core +cases=tests/cases/respin_one",
      "+test=reset_demod +cases=tests/cases/respin_one",
      "+test=reset_both +cases=tests/cases/respin_one",
      "+test=order +cases=tests/cases/respin_one",
      "+test=badpkt +cases=tests/cases/respin_one",
      "+test=chn +cases=tests/cases/respin_one",
      "+test=stall +cases=tests/cases/respin_one",
      "+test=numbers +cases=tests/cases/respin"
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
