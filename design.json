{
  "top": "wrp_top",
  "files": [
    "rtl/wrp_pkg.sv",
    "rtl/common/wrp_clock_gate.sv",
    "rtl/common/wrp_reset_sync.sv",
    "rtl/common/wrp_sync.sv",
    "rtl/common/wrp_sram_1p.sv",
    "rtl/common/wrp_sram_2p.sv",
    "rtl/lane/wrp_lane_coef.sv",
    "rtl/lane/wrp_lane_horizontal.sv",
    "rtl/lane/wrp_lane_vertical.sv",
    "rtl/lane/wrp_lane_mesh.sv",
    "rtl/lane/wrp_lane_position.sv",
    "rtl/lane/wrp_lane_request.sv",
    "rtl/lane/wrp_lane.sv",
    "rtl/top/wrp_bank_arbiter.sv",
    "rtl/top/wrp_bank_unit.sv",
    "rtl/top/wrp_gather_port.sv",
    "rtl/top/wrp_gather_merge.sv",
    "rtl/top/wrp_gather_crossbar.sv",
    "rtl/top/wrp_bank_field.sv",
    "rtl/top/wrp_source_writer.sv",
    "rtl/top/wrp_pixel_fifo.sv",
    "rtl/top/wrp_line_buffer.sv",
    "rtl/top/wrp_output_merge.sv",
    "rtl/top/wrp_line_sequencer.sv",
      "rtl/top/wrp_writer_status.sv",
    "rtl/top/wrp_reg_mcu.sv",
    "rtl/top/wrp_reg_core.sv",
    "rtl/top/wrp_perf_counters.sv",
    "rtl/top/wrp_reg_block.sv",
    "rtl/top/wrp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.81, "target_ns": 7.81},
    {"port": "mcu_clk", "period_ns": 20.83, "target_ns": 20.83}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "mcu_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "wrp_tb",
    "files": [
      "tb/wrp_ref_pkg.sv",
      "tb/wrp_tb_pkg.sv",
      "tb/wrp_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=edges",
      "+test=frames",
      "+test=writer_limits",
      "+test=overrun",
      "+test=bottom",
      "+test=core_reset",
      "+test=mcu_reset",
      "+test=reset_min",
      "+test=regs",
      "+test=gather"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wrp_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "wrp_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": ["constraints/wrp_top.func.sdc"]
  },
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
