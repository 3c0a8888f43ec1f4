{
  "top": "azimuthal_integrator",
  "files": [
    "rtl/reset_synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_1024x32.sv",
    "rtl/sram_1p_1024x64.sv",
    "rtl/stream_skid_buffer.sv",
    "rtl/cla_adder.sv",
    "rtl/dispatcher.sv",
    "rtl/lane_queue.sv",
    "rtl/lane_scaler.sv",
    "rtl/lane_splitter.sv",
    "rtl/lane_accumulator.sv",
    "rtl/lane.sv",
    "rtl/merge.sv",
    "rtl/statistics_sector_means.sv",
    "rtl/statistics_count_divider.sv",
    "rtl/statistics_clipping.sv",
    "rtl/statistics_profile_output.sv",
    "rtl/statistics.sv",
    "rtl/register_bank.sv",
    "rtl/azimuthal_integrator.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.7087,
      "target_ns": 9.7087
    },
    {
      "port": "reg_clk",
      "period_ns": 19.4174,
      "target_ns": 19.4174
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_azimuthal_integrator",
    "files": [
      "tb/tb_azimuthal_integrator.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=bursts +seed=1",
      "+test=edges +seed=1",
      "+test=saturation +seed=1",
      "+test=wrap +seed=1",
      "+test=clipping +seed=1",
      "+test=registers +seed=1",
      "+test=core_reset +seed=1",
      "+test=reg_reset +seed=1",
      "+test=backpressure +seed=1",
      "+test=short +seed=1",
      "+test=mismatch +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/azimuthal_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/azimuthal_integrator_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_contributions_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Performance of Digital Adder Architectures in 180nm CMOS Standard-Cell Technology"
    ]
  }
}
