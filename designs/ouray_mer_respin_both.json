{
  "top": "ouray_mer",
  "files": [
    "build/eco/rtl/sync_2ff.v",
    "build/eco/rtl/sync_4ff.v",
    "build/eco/rtl/rst_sync.v",
    "build/eco/rtl/clear_sync.v",
    "build/eco/rtl/clock_gate.v",
    "build/eco/rtl/sram_512x32.v",
    "build/eco/rtl/sram_256x32.v",
    "build/eco/rtl/cdc_fifo.v",
    "build/eco/rtl/smp_ingest.v",
    "build/eco/rtl/cfg_regs.v",
    "build/eco/rtl/chn_ingest.v",
    "build/eco/rtl/sequencer.v",
    "build/eco/rtl/fft_agu.v",
    "build/eco/rtl/fft_butterfly.v",
    "build/eco/rtl/eq_slicer.v",
    "build/eco/rtl/separator.v",
    "build/eco/rtl/power_acc.v",
    "build/eco/rtl/res_out.v",
    "build/eco/rtl/ouray_mer.v"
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
      "+test=regs +cases=tests/cases/respin",
      "+test=reset_demod +cases=tests/cases/respin",
      "+test=reset_both +cases=tests/cases/respin",
      "+test=order +cases=tests/cases/respin",
      "+test=badpkt +cases=tests/cases/respin",
      "+test=chn +cases=tests/cases/respin",
      "+test=stall +cases=tests/cases/respin",
      "+test=numbers +cases=tests/cases/respin",
      "+test=overload +cases=tests/cases/respin",
      "+test=no_overload +cases=tests/cases/respin",
      "+test=boundary +cases=tests/cases/respin"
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
