{
  "top": "ouray_mer",
  "files": [
    "build/eco/two/rtl/sync_2ff.v",
    "build/eco/two/rtl/sync_4ff.v",
    "build/eco/two/rtl/rst_sync.v",
    "build/eco/two/rtl/clear_sync.v",
    "build/eco/two/rtl/clock_gate.v",
    "build/eco/two/rtl/sram_512x32.v",
    "build/eco/two/rtl/sram_256x32.v",
    "build/eco/two/rtl/cdc_fifo.v",
    "build/eco/two/rtl/smp_ingest.v",
    "build/eco/two/rtl/cfg_regs.v",
    "build/eco/two/rtl/chn_ingest.v",
    "build/eco/two/rtl/sequencer.v",
    "build/eco/two/rtl/fft_agu.v",
    "build/eco/two/rtl/fft_butterfly.v",
    "build/eco/two/rtl/eq_slicer.v",
    "build/eco/two/rtl/separator.v",
    "build/eco/two/rtl/power_acc.v",
    "build/eco/two/rtl/res_out.v",
    "build/eco/two/rtl/ouray_mer.v"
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
      "+test=workload +cases=tests/cases",
      "+test=regs +cases=tests/cases",
      "+test=reset_demod +cases=tests/cases/respin_two",
      "+test=reset_both +cases=tests/cases/respin_two",
      "+test=order +cases=tests/cases/respin_two",
      "+test=badpkt +cases=tests/cases/respin_two",
      "+test=chn +cases=tests/cases/respin_two",
      "+test=stall +cases=tests/cases/respin_two",
      "+test=numbers +cases=tests/cases",
      "+test=overload +cases=tests/cases/respin_two",
      "+test=no_overload +cases=tests/cases/respin_two",
      "+test=boundary +cases=tests/cases/respin_two"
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
