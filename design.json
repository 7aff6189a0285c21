{
  "top": "volume_assembler",
  "files": [
    "rtl/va_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/column_correction.sv",
    "rtl/deskew_fifo.sv",
    "rtl/elastic_buffer.sv",
    "rtl/feature_accumulator.sv",
    "rtl/label_allocator.sv",
    "rtl/labeler.sv",
    "rtl/lane_aligner.sv",
    "rtl/lane_registers.sv",
    "rtl/lane_slice.sv",
    "rtl/marker_detect.sv",
    "rtl/merge_table.sv",
    "rtl/pixel_unpack.sv",
    "rtl/record_output.sv",
    "rtl/register_file.sv",
    "rtl/register_port.sv",
    "rtl/reset_sync.sv",
    "rtl/run_arbiter.sv",
    "rtl/run_extractor.sv",
    "rtl/seam_stitcher.sv",
    "rtl/shear_writer.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_2p_256x16.sv",
    "rtl/sync_bits.sv",
    "rtl/volume_assembler.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "lane_clk0",
      "period_ns": 9.998,
      "target_ns": 9.998
    },
    {
      "port": "lane_clk1",
      "period_ns": 9.998,
      "target_ns": 9.998
    },
    {
      "port": "lane_clk2",
      "period_ns": 9.998,
      "target_ns": 9.998
    },
    {
      "port": "lane_clk3",
      "period_ns": 9.998,
      "target_ns": 9.998
    },
    {
      "port": "cfg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
      "port": "lane_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "volume_assembler_tb",
    "files": [
      "tb/va_model.sv",
      "tb/volume_assembler_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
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
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "lane_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/volume_assembler/settings.tcl",
    "sdc": [
      "constraints/volume_assembler_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
