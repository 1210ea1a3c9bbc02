{
  "top": "fcp_probe",
  "files": [
    "rtl/lib/fcp_clock_gate.sv",
    "rtl/lib/fcp_sync2.sv",
    "rtl/lib/fcp_revision.sv",
    "rtl/lib/fcp_reset_sync.sv",
    "rtl/lib/fcp_sram_2p_256x32.sv",
    "rtl/probe/fcp_probe_sine_table.sv",
    "rtl/probe/fcp_probe_ring.sv",
    "rtl/probe/fcp_probe_control.sv",
    "rtl/probe/fcp_probe_mixer.sv",
    "rtl/probe/fcp_probe_cic_lane.sv",
    "rtl/probe/fcp_probe_cic.sv",
    "rtl/probe/fcp_probe_cordic.sv",
    "rtl/probe/fcp_probe_unwrap.sv",
    "rtl/probe/fcp_probe_loop_monitor.sv",
    "rtl/probe/fcp_probe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "clk_adc",
      "period_ns": 49.99,
      "target_ns": 49.99
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_adc_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fcp_top_tb",
    "files": [
      "rtl/lib/fcp_clock_gate.sv",
      "rtl/lib/fcp_sync2.sv",
      "rtl/lib/fcp_reset_sync.sv",
      "rtl/lib/fcp_reset_sync_both.sv",
      "rtl/lib/fcp_reset_pipe.sv",
      "rtl/lib/fcp_sram_1p_256x64.sv",
      "rtl/lib/fcp_sram_2p_256x32.sv",
      "rtl/probe/fcp_probe_sine_table.sv",
      "rtl/probe/fcp_probe_ring.sv",
      "rtl/probe/fcp_probe_control.sv",
      "rtl/probe/fcp_probe_mixer.sv",
      "rtl/probe/fcp_probe_cic_lane.sv",
      "rtl/probe/fcp_probe_cic.sv",
      "rtl/probe/fcp_probe_cordic.sv",
      "rtl/probe/fcp_probe_unwrap.sv",
      "rtl/probe/fcp_probe_loop_monitor.sv",
      "rtl/probe/fcp_probe.sv",
      "rtl/top/fcp_adc_rank.sv",
      "rtl/top/fcp_start_marker.sv",
      "rtl/top/fcp_probe_port.sv",
      "rtl/top/fcp_fit_collect.sv",
      "rtl/top/fcp_fit_mac.sv",
      "rtl/top/fcp_fit_host.sv",
      "rtl/top/fcp_fit.sv",
      "rtl/top/fcp_control.sv",
      "rtl/top/fcp_apb_bridge.sv",
      "rtl/top/fcp_regs.sv",
      "rtl/top/fcp_history.sv",
      "rtl/top/fcp_stream_out.sv",
      "rtl/top/fcp_top.sv",
      "tb/fcp_tb_pkg.sv",
      "tb/fcp_top_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_probe0",
    "plusargs": [
      "+test=workload +adc_offset_ns=3.1 +apb_offset_ns=7.3",
      "+test=start +seed=1 +adc_offset_ns=11.7 +apb_offset_ns=2.9",
      "+test=start +seed=2 +adc_offset_ns=29.3 +apb_offset_ns=13.1",
      "+test=valid_mismatch +seed=3 +adc_offset_ns=17.9 +apb_offset_ns=5.5",
      "+test=adc_reset +seed=4 +adc_offset_ns=41.3 +apb_offset_ns=11.9",
      "+test=apb_reset +seed=5 +adc_offset_ns=7.7 +apb_offset_ns=17.3",
      "+test=backpressure +seed=6 +adc_offset_ns=23.3 +apb_offset_ns=3.7",
      "+test=swap +seed=7 +adc_offset_ns=35.1 +apb_offset_ns=9.1",
      "+test=subst +seed=8 +adc_offset_ns=13.3 +apb_offset_ns=15.7",
      "+test=resets +seed=9 +adc_offset_ns=46.1 +apb_offset_ns=1.3",
      "+test=resets +seed=10 +adc_offset_ns=2.3 +apb_offset_ns=19.1",
      "+test=regs +seed=11 +adc_offset_ns=31.7 +apb_offset_ns=6.1"
    ],
    "data": [
      "tests/cases/workload",
      "tests/cases/subst",
      "tests/cases/swap",
      "tests/cases/short",
      "tests/cases/cleared",
      "tests/cases/saturate",
      "tests/cases/swap_return"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40
  },
  "spec": "doc/specification.rst",
  "model": "model/fcp_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/probe/config.mk",
    "sdc": [
      "constraints/fcp_probe.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/specification.rst",
      "doc/interface.rst"
    ]
  }
}
