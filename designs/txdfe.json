{
  "top": "txdfe",
  "files": [
    "rtl/txdfe_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/revision_ties.sv",
    "rtl/common/sincos.sv",
    "rtl/common/sram_256x32.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/sram_64x256.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/subband/cp_insert.sv",
    "rtl/subband/fir.sv",
    "rtl/subband/fir_bank.sv",
    "rtl/subband/fir_coef.sv",
    "rtl/subband/fir_history.sv",
    "rtl/subband/fir_mac.sv",
    "rtl/subband/fir_schedule.sv",
    "rtl/subband/fir_shift.sv",
    "rtl/subband/ifft.sv",
    "rtl/subband/ifft_butterfly.sv",
    "rtl/subband/interp.sv",
    "rtl/subband/nco.sv",
    "rtl/subband/sb_input.sv",
    "rtl/subband/sb_regs.sv",
    "rtl/subband/sb_timing.sv",
    "rtl/subband/symbol_buffer.sv",
    "rtl/subband/symbol_path.sv",
    "rtl/subband/subband.sv",
    "rtl/top/ahb_slave.sv",
    "rtl/top/align_check.sv",
    "rtl/top/bus_station.sv",
    "rtl/top/coef_synth.sv",
    "rtl/top/cw_arbiter.sv",
    "rtl/top/reg_bank.sv",
    "rtl/top/steer.sv",
    "rtl/top/sum6.sv",
    "rtl/top/timing_gen.sv",
    "rtl/top/txdfe.sv"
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
      "tb/ahb_bus.sv",
      "tb/ahb_master.sv",
      "tb/sample_checker.sv",
      "tb/symbol_source.sv",
      "tb/txdfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=align +verilator+rand+reset+2 +verilator+seed+7 +seed=7",
      "+test=regs +verilator+rand+reset+2 +verilator+seed+9 +seed=9",
      "+test=clip +verilator+rand+reset+2 +verilator+seed+5 +seed=5",
      "+test=workload +case=partial +last=20792",
      "+test=workload +case=rewrite +last=4999",
      "+test=workload +case=reset_shift +last=2999"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/txdfe_model.py",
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
