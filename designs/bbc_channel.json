{
  "top": "bbc_channel",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_bit.sv",
    "rtl/channel/bbc_channel_pkg.sv",
    "rtl/channel/bbc_coeffs_pkg.sv",
    "rtl/channel/adc_capture.sv",
    "rtl/channel/booth_rows.sv",
    "rtl/channel/channel_control.sv",
    "rtl/channel/cic.sv",
    "rtl/channel/comp_fir.sv",
    "rtl/channel/csa_tree.sv",
    "rtl/channel/hilbert.sv",
    "rtl/channel/iq_correct.sv",
    "rtl/channel/mixer.sv",
    "rtl/channel/nco.sv",
    "rtl/channel/requant.sv",
    "rtl/channel/sample_fifo.sv",
    "rtl/channel/sideband.sv",
    "rtl/channel/bbc_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "adc_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "adc_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bbc_tb",
    "files": [
      "rtl/common/clock_mux.sv",
      "rtl/top/axi_regs.sv",
      "rtl/top/core_access.sv",
      "rtl/top/hist.sv",
      "rtl/top/hist_increment.sv",
      "rtl/top/hist_ram.sv",
      "rtl/top/irr_loop.sv",
      "rtl/top/packer.sv",
      "rtl/top/power.sv",
      "rtl/top/pps_frame.sv",
      "rtl/top/bbc_top.sv",
      "tb/bbc_tb_pkg.sv",
      "tb/bbc_tb_clocks.sv",
      "tb/axi_lite_master.sv",
      "tb/bbc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_channel0",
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
      "+test=pps +cfg_phase=1",
      "+test=tones +cfg_phase=0",
      "+test=axi +cfg_phase=1 +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/channel.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/bbc_channel/config.mk",
    "sdc": [
      "constraints/bbc_channel.flow.sdc"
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
