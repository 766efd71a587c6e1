{
  "top": "txdfe",
  "files": [
    "build/eco2/src/rtl/txdfe_pkg.sv",
    "build/eco2/src/rtl/common/clock_gate.sv",
    "build/eco2/src/rtl/common/reset_sync.sv",
    "build/eco2/src/rtl/common/revision_ties.sv",
    "build/eco2/src/rtl/common/sincos.sv",
    "build/eco2/src/rtl/common/sram_256x32.sv",
    "build/eco2/src/rtl/common/sram_256x64.sv",
    "build/eco2/src/rtl/common/sram_64x256.sv",
    "build/eco2/src/rtl/common/sync_2ff.sv",
    "build/eco2/src/rtl/subband/cp_insert.sv",
    "build/eco2/src/rtl/subband/fir.sv",
    "build/eco2/src/rtl/subband/fir_bank.sv",
    "build/eco2/src/rtl/subband/fir_coef.sv",
    "build/eco2/src/rtl/subband/fir_history.sv",
    "build/eco2/src/rtl/subband/fir_mac.sv",
    "build/eco2/src/rtl/subband/fir_schedule.sv",
    "build/eco2/src/rtl/subband/fir_shift.sv",
    "build/eco2/src/rtl/subband/ifft.sv",
    "build/eco2/src/rtl/subband/ifft_butterfly.sv",
    "build/eco2/src/rtl/subband/interp.sv",
    "build/eco2/src/rtl/subband/nco.sv",
    "build/eco2/src/rtl/subband/sb_input.sv",
    "build/eco2/src/rtl/subband/sb_regs.sv",
    "build/eco2/src/rtl/subband/sb_timing.sv",
    "build/eco2/src/rtl/subband/symbol_buffer.sv",
    "build/eco2/src/rtl/subband/symbol_path.sv",
    "build/eco2/src/rtl/subband/subband.sv",
    "build/eco2/src/rtl/top/ahb_slave.sv",
    "build/eco2/src/rtl/top/bus_station.sv",
    "build/eco2/src/rtl/top/coef_synth.sv",
    "build/eco2/src/rtl/top/cw_arbiter.sv",
    "build/eco2/src/rtl/top/reg_bank.sv",
    "build/eco2/src/rtl/top/steer.sv",
    "build/eco2/src/rtl/top/sum6.sv",
    "build/eco2/src/rtl/top/timing_gen.sv",
    "build/eco2/src/rtl/top/txdfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.678,
      "target_ns": 0.678
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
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
      "sync": false
    }
  ],
  "bench": {
    "top": "txdfe_tb",
    "files": [
      "build/eco2/src/tb/ahb_master.sv",
      "build/eco2/src/tb/sample_checker.sv",
      "build/eco2/src/tb/symbol_source.sv",
      "build/eco2/src/tb/txdfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco2/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco2/src/tests/cases",
      "+test=align +verilator+rand+reset+2 +verilator+seed+7 +seed=7 +cases=build/eco2/src/tests/cases",
      "+test=regs +verilator+rand+reset+2 +verilator+seed+9 +seed=9 +cases=build/eco2/src/tests/cases",
      "+test=clip +verilator+rand+reset+2 +verilator+seed+5 +seed=5 +cases=build/eco2/src/tests/cases",
      "+test=workload +case=partial +last=20792 +cases=build/eco2/src/tests/cases",
      "+test=workload +case=rewrite +last=4999 +cases=build/eco2/src/tests/cases",
      "+test=workload +case=reset_shift +last=2999 +cases=build/eco2/src/tests/cases"
    ]
  },
  "spec": "build/eco2/src/doc/specification.rst",
  "model": "build/eco2/src/model/txdfe_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram7_256x32",
    "subband"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/txdfe/config.mk",
    "sdc": [
      "constraints/txdfe_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
