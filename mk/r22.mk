# ============================================================================
# r22.mk : release 2.2, both levels laid out again with the port-level mends
# ============================================================================

# Release 2.2's sources are release 2.1's (release 2.0's sources with ECO 2's
# patches) and the patches in revision/r22/, applied in name order to a copy.
# Both levels are laid out again from the floorplan by release 2.0's flow, in
# a build folder of their own where they keep their module names.
R22_BUILD   = $(BUILD)/r22
R22_SRC     = $(R22_BUILD)/src
R22_PATCHES = $(sort $(wildcard revision/r22/*.patch))
R22_RTL_PATCHES = $(filter %_rtl.patch,$(R22_PATCHES))

.PHONY: r22-sources

r22-sources: $(R22_SRC)/patched.sum

$(R22_BUILD)/stamps/sources.sum: FORCE $(ECO2_SRC)/patched.sum
	$(call stamp,$(ECO2_SRC)/patched.sum $(R22_PATCHES),r22)
$(R22_SRC)/patched.sum: $(R22_BUILD)/stamps/sources.sum
	rm -rf $(R22_SRC) && mkdir -p $(R22_SRC)
	cp -r $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(R22_SRC)/
	for patch in $(R22_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(R22_SRC) < $$patch > /dev/null || { echo "$$patch does not apply"; exit 1; }; \
	done
	cd $(R22_SRC) && sha256sum rtl/*.sv tb/*.sv > patched.sum

# The level rules in release 2.2's build folder, with release 2.0's
# constraints and flow steps
r22_rtl  = $(R22_SRC)/rtl/va_pkg.sv $(filter-out $(R22_SRC)/rtl/va_pkg.sv,$(sort $(wildcard $(R22_SRC)/rtl/*.sv)))
r22_make = $(MAKE) --no-print-directory BUILD=$(R22_BUILD) RTL_FILES="$(r22_rtl)" \
           LAYOUT_VARIANT=lp LAYOUT_VARIANT_FILES="$(LP_FLOW)" CHECK_RTL=$(R22_SRC)/rtl \
           lane_slice_SDC=constraints/lane_slice_r22_func.sdc lane_slice_SHIFT_SDC=constraints/lane_slice_r22_shift.sdc \
           volume_assembler_SDC=constraints/volume_assembler_lp_func.sdc \
           volume_assembler_SHIFT_SDC=constraints/volume_assembler_lp_shift.sdc \
           CLOCK_SLEW_REQUIRED=1 SHIFT_VIEWS_SIGNED=1

# for example make lane_slice_r22-final or volume_assembler_r22-grt
lane_slice_r22-%: r22-sources
	$(r22_make) lane_slice-$*
volume_assembler_r22-%: r22-sources
	$(r22_make) volume_assembler-$*

.PHONY: r22-handoff r22-checks r22-readback r22-labeler-bench
r22-handoff: r22-sources
	$(r22_make) handoff
r22-checks: r22-sources
	$(r22_make) checks
r22-check-%: r22-sources
	$(r22_make) check-$*
r22-readback: r22-sources
	$(r22_make) handoff-readback

# the labeling core's testbench on release 2.2's units
r22-labeler-bench: r22-sources
	$(MAKE) --no-print-directory labeler-bench VERIF_BUILD=$(R22_BUILD)/verif \
	  LABELER_FILES="$(addprefix $(R22_SRC)/,$(LABELER_FILES)) $(R22_SRC)/rtl/clock_gate.sv scripts/scan_clock_gates.sv"

# ----------------------------------------------------------------------------
# Testbench runs
# ----------------------------------------------------------------------------

# Every run of the block's testbench on release 2.2's sources, built as
# lp-runs builds it, with the white-box probes of dropout and lane_faults,
# which the sign-off's bench leaves out since it reaches nothing inside the
# design
R22_NEW_TESTS  ?= lane_faults cfg_races label_rate span late_runs
R22_RUNS_TESTS ?= workload resets align labels topology backpressure lanes lossy reuse capture dropout corner_cases
R22_RUNS_FLAGS  = $(LP_RUNS_FLAGS) -DARBITER_PROBES -DLANE_PROBES
R22_RUNS_DIR    = $(R22_BUILD)/runs

.PHONY: r22-runs r22-runs-release

r22-runs: LP_RUNS_TESTS = $(R22_RUNS_TESTS)
r22-runs: LP_RUNS_FLAGS += -DARBITER_PROBES -DLANE_PROBES
r22-runs: LP_RUNS_ARGS += +watchdog_us=8000
r22-runs: $(R22_SRC)/patched.sum $(LP_GATING_DIR)/cells.v
	$(foreach test,$(R22_NEW_TESTS) corner_cases,grep -q "task automatic test_$(test)" $(R22_SRC)/tb/volume_assembler_tb.sv;)
	$(call lp_runs_bench,$(R22_SRC),$(R22_RUNS_DIR)/bench)

# Release 2.1's RTL with release 2.2's model and testbench: each scene of
# each new run must fail there on its own
rparen := )
R22_SCENES_lane_faults ?= 1 2 3 4 5 6
R22_SCENES_cfg_races   ?= 1 2
R22_SCENES_label_rate  ?= 1 2 3 4 5 6
R22_SCENES_span        ?= 1 2
R22_SCENES_late_runs   ?= 1 2 3 4
R22_RELEASE_SRC = $(R22_RUNS_DIR)/release/src
$(R22_RELEASE_SRC)/patched.sum: $(ECO2_SRC)/patched.sum $(R22_PATCHES)
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(@D)/
	for patch in $(filter-out %_rtl.patch,$(R22_PATCHES)); do \
	  patch -p1 --no-backup-if-mismatch -d $(@D) < $$patch > /dev/null || { echo "$$patch does not apply"; exit 1; }; \
	done
	cd $(@D) && sha256sum rtl/*.sv tb/*.sv > patched.sum

R22_RELEASE_BENCH = $(R22_RUNS_DIR)/release/bench
r22-runs-release: $(R22_RELEASE_SRC)/patched.sum $(LP_GATING_DIR)/cells.v
	rm -rf $(R22_RELEASE_BENCH) && mkdir -p $(R22_RELEASE_BENCH)
	verilator $(R22_RUNS_FLAGS) -Mdir $(R22_RELEASE_BENCH)/obj $(VERIF_MODELS) \
	  $(LP_GATING_CELLS) $(call rtl_sources,$(R22_RELEASE_SRC)/rtl) $(R22_RELEASE_SRC)/tb/va_model.sv \
	  $(R22_RELEASE_SRC)/tb/volume_assembler_tb.sv > $(R22_RELEASE_BENCH)/build.log 2>&1 \
	  || { tail -20 $(R22_RELEASE_BENCH)/build.log; exit 1; }
	status=0; for test in $(R22_NEW_TESTS); do \
	  case $$test in $(foreach test,$(R22_NEW_TESTS),$(test)$(rparen) scenes="$(R22_SCENES_$(test))";;) esac; \
	  for scene in $$scenes; do \
	    log=$(R22_RELEASE_BENCH)/$$test-$$scene.log; \
	    $(R22_RELEASE_BENCH)/obj/Vvolume_assembler_tb $(LP_RUNS_ARGS) +test=$$test +scene=$$scene > $$log 2>&1 || true; \
	    if tail -1 $$log | grep -q "^BENCH PASS" && ! grep -q "^BENCH FAIL\|%Error" $$log; then \
	      echo "DOES NOT FAIL $$test scene $$scene"; status=1; \
	    else echo "FAILS AS EXPECTED $$test scene $$scene: $$(grep -m 1 '^ERROR\|%Error' $$log | cut -c1-150)"; fi; \
	  done; \
	done; exit $$status

# The RTL of release 2.2 before the mend of rows whose runs lie late in their
# rows, with every model and testbench patch: each scene of late_runs must
# fail there on its own
R22_LATE_MEND    = $(filter revision/r22/11_%_rtl.patch,$(R22_PATCHES))
R22_BEFORE_SRC   = $(R22_RUNS_DIR)/before/src
R22_BEFORE_BENCH = $(R22_RUNS_DIR)/before/bench
$(R22_BEFORE_SRC)/patched.sum: $(ECO2_SRC)/patched.sum $(R22_PATCHES)
	test -n "$(R22_LATE_MEND)"
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(@D)/
	for patch in $(filter-out $(R22_LATE_MEND),$(R22_PATCHES)); do \
	  patch -p1 --no-backup-if-mismatch -d $(@D) < $$patch > /dev/null || { echo "$$patch does not apply"; exit 1; }; \
	done
	cd $(@D) && sha256sum rtl/*.sv tb/*.sv > patched.sum

.PHONY: r22-runs-before
r22-runs-before: $(R22_BEFORE_SRC)/patched.sum $(LP_GATING_DIR)/cells.v
	rm -rf $(R22_BEFORE_BENCH) && mkdir -p $(R22_BEFORE_BENCH)
	verilator $(R22_RUNS_FLAGS) -Mdir $(R22_BEFORE_BENCH)/obj $(VERIF_MODELS) \
	  $(LP_GATING_CELLS) $(call rtl_sources,$(R22_BEFORE_SRC)/rtl) $(R22_BEFORE_SRC)/tb/va_model.sv \
	  $(R22_BEFORE_SRC)/tb/volume_assembler_tb.sv > $(R22_BEFORE_BENCH)/build.log 2>&1 \
	  || { tail -20 $(R22_BEFORE_BENCH)/build.log; exit 1; }
	status=0; for scene in $(R22_SCENES_late_runs); do \
	  log=$(R22_BEFORE_BENCH)/late_runs-$$scene.log; \
	  $(R22_BEFORE_BENCH)/obj/Vvolume_assembler_tb $(LP_RUNS_ARGS) +test=late_runs +scene=$$scene > $$log 2>&1 || true; \
	  if tail -1 $$log | grep -q "^BENCH PASS" && ! grep -q "^BENCH FAIL\|%Error" $$log; then \
	    echo "DOES NOT FAIL late_runs scene $$scene"; status=1; \
	  else echo "FAILS AS EXPECTED late_runs scene $$scene: $$(grep -m 1 '^ERROR\|%Error' $$log | cut -c1-150)"; fi; \
	done; exit $$status

# ----------------------------------------------------------------------------
# The testbench patches add lines only
# ----------------------------------------------------------------------------

R22_TEST_PATCHES = $(filter-out %_rtl.patch,$(wildcard revision/r22/*testbench*.patch))
.PHONY: r22-patch-check
r22-patch-check: scripts/patch_adds_only.py
	test -n "$(R22_TEST_PATCHES)" || { echo "no testbench patch in revision/r22"; exit 1; }
	python3 scripts/patch_adds_only.py $(R22_TEST_PATCHES)

# ----------------------------------------------------------------------------
# Sign-off of release 2.2
# ----------------------------------------------------------------------------

R22_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)

.PHONY: signoff-lane_slice_r22 signoff-volume_assembler_r22
signoff-lane_slice_r22: r22-sources
	$(r22_make) lane_slice-views
	@mkdir -p $(R22_BUILD)/signoff
	signoff run signoff/lane_slice_r22.toml --out $(R22_BUILD)/signoff/lane_slice $(R22_SIGNOFF_FLAGS) \
	  2>&1 | tee $(R22_BUILD)/signoff/lane_slice.log
	@grep -q "^SIGNOFF PASS" $(R22_BUILD)/signoff/lane_slice.log

signoff-volume_assembler_r22: r22-sources
	$(r22_make) volume_assembler-views
	@mkdir -p $(R22_BUILD)/signoff
	signoff run signoff/volume_assembler_r22.toml --out $(R22_BUILD)/signoff/volume_assembler $(R22_SIGNOFF_FLAGS) \
	  2>&1 | tee $(R22_BUILD)/signoff/volume_assembler.log
	@grep -q "^SIGNOFF PASS" $(R22_BUILD)/signoff/volume_assembler.log

# ----------------------------------------------------------------------------
# Reports and pictures of release 2.2
# ----------------------------------------------------------------------------

R22_RUN_lane_slice       ?= ls3-07
R22_RUN_volume_assembler ?= va3-07

.PHONY: r22-reports r22-images
r22-reports: r22-sources
	$(r22_make) reports REPORTS=reports/r22 REPORT_BUILD=$(R22_BUILD)/reports \
	  REPORT_RUN_lane_slice=$(R22_RUN_lane_slice) REPORT_RUN_volume_assembler=$(R22_RUN_volume_assembler) \
	  REPORT_GOAL=r22-reports REPORT_PATCHES=revision/r22 OCCUPANCY_RTL=$(R22_SRC)/rtl OCCUPANCY_TESTS=$(R22_SRC)/tb

r22-images: $(R22_BUILD)/volume_assembler/volume_assembler_r22.png
$(R22_BUILD)/volume_assembler/volume_assembler_r22.png: $(R22_BUILD)/volume_assembler/6_final.odb scripts/eco_image.tcl
	IMAGE_DEF=$(R22_BUILD)/volume_assembler/6_final.def IMAGE_PNG=$(abspath $@) \
	  IMAGE_LEFS="$(TECH_LEF) $(CELL_LEF) $(foreach m,$(volume_assembler_SRAMS),$(SRAM_LEF)/$(m).lef) $(R22_BUILD)/lane_slice/views/lane_slice.lef" \
	  IMAGE_AREA="0 0 1861.44 3008.88" IMAGE_CELLS="spare_*" IMAGE_WIDTH=400 \
	  $(subst -exit,-gui,$(OPENROAD)) scripts/eco_image.tcl > $@.log 2>&1

# ----------------------------------------------------------------------------
# The lane reset's assertion on the core side, timed through clear arcs
# ----------------------------------------------------------------------------

# Sign-off times a reset's release only. The partition's front end is
# cleared from the lane reset's synchroniser on a core_clk edge, so the path
# through the clear pins to the logic that keeps running must meet setup at
# slow and hold at fast like a register path.
R22_RESET_CHECK = $(R22_BUILD)/checks/reset_assertion
reset_assertion = RESET_CORNER=$(1) RESET_NETLIST=$(R22_BUILD)/lane_slice/6_final.v \
                  RESET_SPEF=$(R22_BUILD)/lane_slice/views/lane_slice_$(1).spef RESET_SDC=$(2) \
                  RESET_REPORT=$(3) sta -no_init -no_splash -exit scripts/reset_assertion.tcl

.PHONY: r22-check-reset-assertion r22-check-reset-assertion-case
r22-check-reset-assertion: scripts/reset_assertion.tcl
	test -f $(R22_BUILD)/lane_slice/views/lane_slice_slow.spef || { echo "no hand-off views of the partition"; exit 1; }
	@mkdir -p $(R22_RESET_CHECK)
	status=0; for corner in slow fast; do \
	  $(call reset_assertion,$$corner,constraints/lane_slice_r22_func.sdc,$(R22_RESET_CHECK)/$$corner.rpt) \
	    > $(R22_RESET_CHECK)/$$corner.log 2>&1 || status=1; \
	  cat $(R22_RESET_CHECK)/$$corner.rpt; \
	  grep -q "^PASS $$corner$$" $(R22_RESET_CHECK)/$$corner.rpt || status=1; \
	done; exit $$status

# a core clock of 3.0 ns must fail at slow
r22-check-reset-assertion-case: scripts/reset_assertion.tcl tests/cases/reset_assertion_period.sed
	@mkdir -p $(R22_RESET_CHECK)/case
	sed -f tests/cases/reset_assertion_period.sed constraints/lane_slice_r22_func.sdc > $(R22_RESET_CHECK)/case/func.sdc
	! cmp -s constraints/lane_slice_r22_func.sdc $(R22_RESET_CHECK)/case/func.sdc
	! $(call reset_assertion,slow,$(R22_RESET_CHECK)/case/func.sdc,$(R22_RESET_CHECK)/case/slow.rpt) \
	  > $(R22_RESET_CHECK)/case/slow.log 2>&1
	cat $(R22_RESET_CHECK)/case/slow.rpt
	grep -q "^FAIL slow: the assertion misses max timing" $(R22_RESET_CHECK)/case/slow.rpt

# ----------------------------------------------------------------------------
# Coverage and mutants without the run labels
# ----------------------------------------------------------------------------

# The released run labels fails on release 2.2 (design review, row 64), and
# sign-off then measures neither coverage nor mutants. This runs the bench,
# coverage and mutants groups of each level's configuration without that
# run, as a stand-in for those two figures; it is not a sign-off.
R22_FIGURES = $(R22_BUILD)/bench_figures
.PHONY: r22-bench-figures
r22-bench-figures: r22-sources scripts/bench_figures_config.py
	status=0; for config in lane_slice_r22 volume_assembler_r22; do \
	  python3 scripts/bench_figures_config.py signoff/$$config.toml +test=labels $(R22_FIGURES)/$$config || exit 1; \
	  signoff run $(R22_FIGURES)/$$config/$$config.toml --only bench,coverage,mutants --out $(R22_FIGURES)/$$config/run \
	    > $(R22_FIGURES)/$$config.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL|OPEN|ERROR) |^SIGNOFF" $(R22_FIGURES)/$$config.log; \
	done; exit $$status
