{
  "top": "wrasse_pmv",
  "files": [
    "build/eco1/src/rtl/pmv_ahb_slave.sv",
    "build/eco1/src/rtl/pmv_clamp.sv",
    "build/eco1/src/rtl/pmv_clock_gate.sv",
    "build/eco1/src/rtl/pmv_histogram.sv",
    "build/eco1/src/rtl/pmv_input_stage.sv",
    "build/eco1/src/rtl/pmv_isolation.sv",
    "build/eco1/src/rtl/pmv_lane.sv",
    "build/eco1/src/rtl/pmv_output_stage.sv",
    "build/eco1/src/rtl/pmv_pixel_bridge.sv",
    "build/eco1/src/rtl/pmv_polarity.sv",
    "build/eco1/src/rtl/pmv_power_control.sv",
    "build/eco1/src/rtl/pmv_reduction.sv",
    "build/eco1/src/rtl/pmv_registers.sv",
    "build/eco1/src/rtl/pmv_reset_sync.sv",
    "build/eco1/src/rtl/pmv_sequencer.sv",
    "build/eco1/src/rtl/pmv_shifter.sv",
    "build/eco1/src/rtl/pmv_sram_512x32.sv",
    "build/eco1/src/rtl/pmv_sram_512x64.sv",
    "build/eco1/src/rtl/pmv_switched.sv",
    "build/eco1/src/rtl/pmv_sync.sv",
    "build/eco1/src/rtl/pmv_template_memory.sv",
    "build/eco1/src/rtl/pmv_window_memory.sv",
    "build/eco1/src/rtl/wrasse_pmv.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pix",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "clk_ahb",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_pix_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ahb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wrasse_pmv_tb",
    "files": [
      "build/eco1/src/tb/wrasse_pmv_tb.sv"
    ],
    "inc": [
      "build/eco1/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1 +ahb_phase_ns=1.3",
      "+test=cases +seed=2 +ahb_phase_ns=2.7 +watchdog_ns=12000000",
      "+test=ahb +seed=3 +ahb_phase_ns=0.6",
      "+test=pixel_errors +seed=4 +ahb_phase_ns=3.4",
      "+test=config +seed=5 +ahb_phase_ns=4.2",
      "+test=reset_pix +seed=6 +ahb_phase_ns=1.9",
      "+test=reset_ahb +seed=7 +ahb_phase_ns=2.2",
      "+test=reset_min +seed=8 +ahb_phase_ns=3.8",
      "+test=reset_min +seed=9 +ahb_phase_ns=0.9",
      "+test=reset_sweep +seed=10 +ahb_phase_ns=4.6",
      "+test=power +seed=11 +ahb_phase_ns=1.1",
      "+test=rail +seed=12 +ahb_phase_ns=3.3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pmv_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/wrasse_pmv_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_window_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "The hardware of DREAM-II, multi-module associative processor"
    ]
  }
}
