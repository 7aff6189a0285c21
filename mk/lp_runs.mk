# ============================================================================
# lp_runs.mk : the revision's added testbench runs
# ============================================================================

# The runs that revision/lp/06_testbench_runs.patch adds, built as the
# block's testbench with the clock cells modelled as in lp-gating, and run
# with the start options of the sign-off. lp-runs takes the revision's
# sources, lp-runs-release a copy of release 1.1's with the patch applied.
LP_RUNS_TESTS ?= reuse capture
LP_RUNS_PATCH  = revision/lp/06_testbench_runs.patch
LP_RUNS_DIR    = $(LP_BUILD)/runs
LP_RUNS_FLAGS  = $(VERIF_FLAGS) -DUNIT_DELAY= --x-initial unique --x-assign unique --top-module volume_assembler_tb
LP_RUNS_ARGS   = +verilator+seed+1 +verilator+rand+reset+1 +period_ns=7.518

.PHONY: lp-runs lp-runs-release

# $(1) folder of rtl/ and tb/, $(2) bench folder
define lp_runs_bench
rm -rf $(2) && mkdir -p $(2)
verilator $(LP_RUNS_FLAGS) -Mdir $(2)/obj $(VERIF_MODELS) $(LP_GATING_CELLS) $(call rtl_sources,$(1)/rtl) \
  $(1)/tb/va_model.sv $(1)/tb/volume_assembler_tb.sv > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; exit 1; }
status=0; for test in $(LP_RUNS_TESTS); do \
  $(2)/obj/Vvolume_assembler_tb $(LP_RUNS_ARGS) +test=$$test > $(2)/$$test.log 2>&1 || true; \
  grep -E "^(BENCH|ERROR)|cpu" $(2)/$$test.log | head -20 || true; \
  if tail -5 $(2)/$$test.log | grep -q "^BENCH PASS" && ! grep -q "^BENCH FAIL" $(2)/$$test.log; then \
    echo "RUN PASS $$test"; else echo "RUN FAIL $$test"; status=1; fi; \
done; exit $$status
endef

lp-runs: lp-sources $(LP_GATING_DIR)/cells.v
	grep -q "task automatic test_capture" $(LP_SRC)/tb/volume_assembler_tb.sv
	$(call lp_runs_bench,$(LP_SRC),$(LP_RUNS_DIR)/revision/bench)

$(LP_RUNS_DIR)/release/src/patched.sum: $(ECO1_SRC)/patched.sum $(LP_RUNS_PATCH)
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(@D)/
	patch -p1 --no-backup-if-mismatch -d $(@D) < $(LP_RUNS_PATCH) > /dev/null
	cd $(@D) && sha256sum rtl/*.sv tb/*.sv > patched.sum

lp-runs-release: $(LP_RUNS_DIR)/release/src/patched.sum $(LP_GATING_DIR)/cells.v
	$(call lp_runs_bench,$(LP_RUNS_DIR)/release/src,$(LP_RUNS_DIR)/release/bench)
