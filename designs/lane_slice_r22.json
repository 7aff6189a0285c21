{
  "top": "lane_slice",
  "files": [
    "build/r22/src/rtl/va_pkg.sv",
    "build/r22/src/rtl/sync_bits.sv",
    "build/r22/src/rtl/reset_sync.sv",
    "build/r22/src/rtl/clock_mux.sv",
    "build/r22/src/rtl/clock_gate.sv",
    "build/r22/src/rtl/sram_1p_256x32.sv",
    "build/r22/src/rtl/sram_1p_256x64.sv",
    "build/r22/src/rtl/elastic_buffer.sv",
    "build/r22/src/rtl/marker_detect.sv",
    "build/r22/src/rtl/deskew_fifo.sv",
    "build/r22/src/rtl/pixel_unpack.sv",
    "build/r22/src/rtl/column_correction.sv",
    "build/r22/src/rtl/shear_writer.sv",
    "build/r22/src/rtl/run_extractor.sv",
    "build/r22/src/rtl/lane_registers.sv",
    "build/r22/src/rtl/lane_slice.sv"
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
      "build/r22/src/rtl/feature_accumulator.sv",
      "build/r22/src/rtl/label_allocator.sv",
      "build/r22/src/rtl/labeler.sv",
      "build/r22/src/rtl/lane_aligner.sv",
      "build/r22/src/rtl/merge_table.sv",
      "build/r22/src/rtl/record_output.sv",
      "build/r22/src/rtl/register_file.sv",
      "build/r22/src/rtl/register_port.sv",
      "build/r22/src/rtl/run_arbiter.sv",
      "build/r22/src/rtl/seam_stitcher.sv",
      "build/r22/src/rtl/sram_2p_256x16.sv",
      "build/r22/src/rtl/volume_assembler.sv",
      "build/r22/src/tb/va_model.sv",
      "build/r22/src/tb/volume_assembler_tb.sv"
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
      "+test=lanes",
      "+test=lossy",
      "+test=reuse",
      "+test=capture",
      "+test=dropout",
      "+test=corner_cases +watchdog_us=8000"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/r22/src/tb/va_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/lane_slice/settings.tcl",
    "sdc": [
      "constraints/lane_slice_r22_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
