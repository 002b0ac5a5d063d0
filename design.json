{
  "top": "fhc_slice",
  "files": [
    "rtl/fhc_pkg.sv",
    "rtl/hb_coeffs_pkg.sv",
    "rtl/apb_regs.sv",
    "rtl/bfp_expand.sv",
    "rtl/butterfly.sv",
    "rtl/cdc_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/combiner.sv",
    "rtl/complex_mac.sv",
    "rtl/complex_multiplier.sv",
    "rtl/cordic.sv",
    "rtl/datapath_regs.sv",
    "rtl/drain.sv",
    "rtl/grid_bank.sv",
    "rtl/grid_fill.sv",
    "rtl/halfband.sv",
    "rtl/ifft_engine.sv",
    "rtl/ingress_parser.sv",
    "rtl/nco_mixer.sv",
    "rtl/nco_sine_rom.sv",
    "rtl/phase_rotator.sv",
    "rtl/prefix_adder.sv",
    "rtl/reset_sync.sv",
    "rtl/saturating_counter.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x256.sv",
    "rtl/sram_256x32.sv",
    "rtl/symbol_timer.sv",
    "rtl/twiddle_port.sv",
    "rtl/fhc_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_fast",
      "period_ns": 0.904224,
      "target_ns": 0.904224
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "fhc_slice_tb",
    "files": [
      "tb/fhc_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_phase +phase=0",
      "+test=reset_phase +phase=1",
      "+test=reset_phase +phase=2",
      "+test=reset_phase +phase=3",
      "+test=resets",
      "+test=strobes +fault=missing",
      "+test=strobes +fault=early",
      "+test=ingress +gaps=1",
      "+test=apb",
      "+test=saturated",
      "+test=windows"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fhc_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/fhc_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_quarter_cycles_per_word",
    "claimed": 9.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
