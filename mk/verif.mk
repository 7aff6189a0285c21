# ============================================================================
# verif.mk : block and labeling-core testbenches in Verilator
# ============================================================================

VERIF_BUILD   = $(BUILD)/verif
VERIF_SRAM    = $(PDK_LIBS)/sg13g2_sram/verilog
VERIF_MODELS  = $(VERIF_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                $(VERIF_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                $(VERIF_SRAM)/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
                $(VERIF_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(VERIF_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
VERIF_FLAGS   = --binary --timing -j 4 --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
                -Wno-TIMESCALEMOD -Wno-INITIALDLY -Wno-ZERODLY -Wno-SYNCASYNCNET -Wno-MULTIDRIVEN
LABELER_FILES = rtl/va_pkg.sv rtl/run_arbiter.sv rtl/labeler.sv rtl/merge_table.sv rtl/label_allocator.sv \
                rtl/seam_stitcher.sv rtl/feature_accumulator.sv rtl/record_output.sv \
                rtl/sram_1p_256x32.sv rtl/sram_1p_256x64.sv rtl/sram_2p_256x16.sv \
                tb/va_model.sv tb/labeler_tb.sv

.PHONY: labeler-bench

# record latency, back-to-back unions and finds on one label
labeler-bench: $(LABELER_FILES)
	@mkdir -p $(VERIF_BUILD)/labeler
	verilator $(VERIF_FLAGS) --top-module labeler_tb -Mdir $(VERIF_BUILD)/labeler \
	    $(VERIF_MODELS) $(LABELER_FILES) > $(VERIF_BUILD)/labeler/build.log 2>&1
	$(VERIF_BUILD)/labeler/Vlabeler_tb +seed=1 | tee $(VERIF_BUILD)/labeler/run.log
	@grep -q '^BENCH PASS' $(VERIF_BUILD)/labeler/run.log
