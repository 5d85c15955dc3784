{
  "top": "bbc_top",
  "files": [
    "build/bbc_top_eco2/src/rtl/common/clock_gate.sv",
    "build/bbc_top_eco2/src/rtl/common/clock_mux.sv",
    "build/bbc_top_eco2/src/rtl/common/reset_sync.sv",
    "build/bbc_top_eco2/src/rtl/common/reset_sync_async.sv",
    "build/bbc_top_eco2/src/rtl/common/sync_bit.sv",
    "build/bbc_top_eco2/src/rtl/channel/bbc_channel_pkg.sv",
    "build/bbc_top_eco2/src/rtl/channel/bbc_coeffs_pkg.sv",
    "build/bbc_top_eco2/src/rtl/channel/adc_capture.sv",
    "build/bbc_top_eco2/src/rtl/channel/booth_rows.sv",
    "build/bbc_top_eco2/src/rtl/channel/channel_control.sv",
    "build/bbc_top_eco2/src/rtl/channel/cic.sv",
    "build/bbc_top_eco2/src/rtl/channel/comp_fir.sv",
    "build/bbc_top_eco2/src/rtl/channel/csa_tree.sv",
    "build/bbc_top_eco2/src/rtl/channel/hilbert.sv",
    "build/bbc_top_eco2/src/rtl/channel/iq_correct.sv",
    "build/bbc_top_eco2/src/rtl/channel/mixer.sv",
    "build/bbc_top_eco2/src/rtl/channel/nco.sv",
    "build/bbc_top_eco2/src/rtl/channel/requant.sv",
    "build/bbc_top_eco2/src/rtl/channel/sample_fifo.sv",
    "build/bbc_top_eco2/src/rtl/channel/sideband.sv",
    "build/bbc_top_eco2/src/rtl/channel/bbc_channel.sv",
    "build/bbc_top_eco2/src/rtl/top/axi_regs.sv",
    "build/bbc_top_eco2/src/rtl/top/core_access.sv",
    "build/bbc_top_eco2/src/rtl/top/hist.sv",
    "build/bbc_top_eco2/src/rtl/top/hist_increment.sv",
    "build/bbc_top_eco2/src/rtl/top/hist_ram.sv",
    "build/bbc_top_eco2/src/rtl/top/irr_loop.sv",
    "build/bbc_top_eco2/src/rtl/top/packer.sv",
    "build/bbc_top_eco2/src/rtl/top/power.sv",
    "build/bbc_top_eco2/src/rtl/top/pps_frame.sv",
    "build/bbc_top_eco2/src/rtl/top/bbc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9765625,
      "target_ns": 0.9765625
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.953125,
      "target_ns": 1.953125
    },
    {
      "port": "adc_clk0",
      "period_ns": 0.9765625,
      "target_ns": 0.9765625
    },
    {
      "port": "adc_clk1",
      "period_ns": 0.9765625,
      "target_ns": 0.9765625
    },
    {
      "port": "adc_clk2",
      "period_ns": 0.9765625,
      "target_ns": 0.9765625
    },
    {
      "port": "adc_clk3",
      "period_ns": 0.9765625,
      "target_ns": 0.9765625
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "adc_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "adc_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "adc_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "adc_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bbc_tb",
    "files": [
      "build/bbc_top_eco2/src/tb/bbc_tb_pkg.sv",
      "build/bbc_top_eco2/src/tb/bbc_tb_clocks.sv",
      "build/bbc_top_eco2/src/tb/axi_lite_master.sv",
      "build/bbc_top_eco2/src/tb/bbc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cfg_phase=0",
      "+test=reset_adc +cfg_phase=1 +adc_phase_ps=0,250,500,750",
      "+test=reset_core +cfg_phase=0",
      "+test=reset_cfg +cfg_phase=1 +seed=2",
      "+test=reset_all +cfg_phase=0 +seed=2",
      "+test=adc_phase +cfg_phase=1",
      "+test=hist_swap +cfg_phase=0",
      "+test=loop +cfg_phase=0",
      "+test=loop +cfg_phase=1 +seed=2",
      "+test=pps +cfg_phase=1 +integration",
      "+test=tones +cfg_phase=0",
      "+test=axi +cfg_phase=1 +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/channel.py",
  "macros": [
    "fakeregfile_64x64",
    "bbc_channel"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bbc_top_eco1/config.mk",
    "sdc": [
      "constraints/bbc_top.flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sideband_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
