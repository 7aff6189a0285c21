{
  "top": "lane_slice",
  "files": [
    "rtl/va_pkg.sv",
    "rtl/sync_bits.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/elastic_buffer.sv",
    "rtl/marker_detect.sv",
    "rtl/deskew_fifo.sv",
    "rtl/pixel_unpack.sv",
    "rtl/column_correction.sv",
    "rtl/shear_writer.sv",
    "rtl/run_extractor.sv",
    "rtl/lane_registers.sv",
    "rtl/lane_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "lane_clk",
      "period_ns": 9.998,
      "target_ns": 9.998
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "volume_assembler_tb",
    "files": [
      "rtl/feature_accumulator.sv",
      "rtl/label_allocator.sv",
      "rtl/labeler.sv",
      "rtl/lane_aligner.sv",
      "rtl/merge_table.sv",
      "rtl/record_output.sv",
      "rtl/register_file.sv",
      "rtl/register_port.sv",
      "rtl/run_arbiter.sv",
      "rtl/seam_stitcher.sv",
      "rtl/sram_2p_256x16.sv",
      "rtl/volume_assembler.sv",
      "tb/va_model.sv",
      "tb/volume_assembler_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=align",
      "+test=labels",
      "+test=topology",
      "+test=backpressure",
      "+test=lanes"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/va_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/lane_slice/settings.tcl",
    "sdc": [
      "constraints/lane_slice_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
