# ============================================================================
# release.mk : hand-off views and the whole sign-off of every level
# ============================================================================

.PHONY: handoff signoff signoff-lane_slice signoff-volume_assembler signoff-volume_assembler_eco1 \
        eco1-handoff eco1-readback

# GDS, LEF, Liberty, netlist, SPEF and SDC of the partition and the block
handoff: lane_slice-views volume_assembler-views

# ----------------------------------------------------------------------------
# ECO 1 of the top
# ----------------------------------------------------------------------------

# The ECO's final layout lies in a folder of the build folder, with its
# patched sources in src/. Its views and read-back take the folder's name,
# and the read-back compares with the sign-off run of that name.
ECO1_LAYOUT  ?= volume_assembler_eco1
ECO1_SOURCES ?= $(BUILD)/$(ECO1_LAYOUT)/src

eco1-handoff: $(ECO1_LAYOUT)-views
eco1-readback: $(ECO1_LAYOUT)-readback

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------

# Release 1.0's views, the equivalence of each level's final netlist with
# the RTL, then one whole sign-off run at a time, the partition first,
# since the top reads its views and its verdict. The project's own checks,
# the read-back of the hand-off constraints and the reports follow. The ECO
# of the top then goes through the same steps. Release 2.0 with ECO 2, and
# release 2.2, go through them beside the frozen releases, each in a
# sequence of its own, so the three share the machine. Every step runs
# whatever the others gave, and a miss fails the target. SIGNOFF_FLAGS passes options to the
# sign-off runs, for example --record, LP_SIGNOFF_FLAGS to release 2.0's
# and R22_SIGNOFF_FLAGS to release 2.2's. The command refuses --record with
# --release, since a release run compares its figures with the record:
# record first, then run the release bars on their own.
SIGNOFF_FLAGS    ?=
LP_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
SIGNOFF_STEPS := handoff lane_slice-final-equivalence volume_assembler-final-equivalence \
                 signoff-lane_slice signoff-volume_assembler checks handoff-readback reports \
                 eco1-handoff volume_assembler_eco1-final-equivalence signoff-volume_assembler_eco1 \
                 eco1-checks eco1-readback eco1-reports shift-views-released
LP_SIGNOFF_STEPS := lp-handoff lane_slice_lp-final-equivalence volume_assembler_lp-final-equivalence \
                    lp-labeler-bench lp-gating lp-patch-check lp-runs-release signoff-lane_slice_lp \
                    signoff-volume_assembler_lp lp-checks lp-readback lp-reports lp-images \
                    eco2-handoff volume_assembler_eco2-final-equivalence eco2-patch-check eco2-runs \
                    eco2-runs-release signoff-volume_assembler_eco2 eco2-checks eco2-readback eco2-reports \
                    eco2-images eco2-layers lp-spare-cases
R22_SIGNOFF_STEPS := r22-handoff lane_slice_r22-final-equivalence volume_assembler_r22-final-equivalence \
                     r22-labeler-bench r22-patch-check r22-runs r22-runs-release r22-runs-before signoff-lane_slice_r22 \
                     signoff-volume_assembler_r22 r22-checks r22-check-reset-assertion r22-check-reset-assertion-case \
                     r22-readback r22-reports r22-images

# With RELEASE_BARS=1 the release bars of the configurations released since
# the command refused --record with --release follow the recorded runs,
# each in a run of its own
RELEASE_BARS        ?=
RELEASE_BAR_CONFIGS := lane_slice_lp volume_assembler_lp volume_assembler_eco2 lane_slice_r22 volume_assembler_r22
RELEASE_BAR_STEPS   := $(addprefix release-bars-,$(RELEASE_BAR_CONFIGS))

signoff_sequence = for step in $(1); do \
                     start=$$(date +%s); \
                     if $(MAKE) --no-print-directory $$step > $(BUILD)/signoff_steps/$$step.log 2>&1; then verdict=PASS; \
                     else verdict=FAIL; fi; \
                     echo "$$verdict $$step ($$(( $$(date +%s) - start )) s, log $(BUILD)/signoff_steps/$$step.log)"; \
                   done

# The sources and the cell models that more than one sequence reads are
# made first (the models' rule, in lp.mk, is read after this file).
signoff: lp-sources eco2-sources r22-sources lp-cell-models
	@rm -rf $(BUILD)/signoff_steps && mkdir -p $(BUILD)/signoff_steps; \
	( $(call signoff_sequence,$(SIGNOFF_STEPS)) ) > $(BUILD)/signoff_steps/releases.tally & \
	( $(call signoff_sequence,$(LP_SIGNOFF_STEPS)) ) > $(BUILD)/signoff_steps/lp.tally & \
	( $(call signoff_sequence,$(R22_SIGNOFF_STEPS)) ) > $(BUILD)/signoff_steps/r22.tally & \
	wait; \
	$(if $(RELEASE_BARS),( $(call signoff_sequence,$(RELEASE_BAR_STEPS)) ) > $(BUILD)/signoff_steps/release_bars.tally;) \
	cat $(BUILD)/signoff_steps/*.tally; \
	failed=$$(cat $(BUILD)/signoff_steps/*.tally | grep -c "^FAIL" || true); \
	passed=$$(cat $(BUILD)/signoff_steps/*.tally | grep -c "^PASS" || true); \
	steps=$(words $(SIGNOFF_STEPS) $(R22_SIGNOFF_STEPS) $(LP_SIGNOFF_STEPS) $(if $(RELEASE_BARS),$(RELEASE_BAR_STEPS))); \
	echo "make signoff: $$failed of $$steps steps failed"; \
	test $$failed -eq 0 -a $$passed -eq $$steps

# The released tops' scan shift mode timed by sign-off on the partition's
# shift views: a timing run of each released layout with a configuration
# written from the released one, whose modes have corners of their own
# (scripts/shift_view_config.py). The released configurations time shift
# on the func view and stay as released.
SHIFT_VIEW_TOPS := volume_assembler volume_assembler_eco1
.PHONY: shift-views-released $(addprefix shift-views-,$(SHIFT_VIEW_TOPS))
shift-views-released: $(addprefix shift-views-,$(SHIFT_VIEW_TOPS))
shift-views-volume_assembler: volume_assembler-views
shift-views-volume_assembler_eco1: eco1-handoff
$(addprefix shift-views-,$(SHIFT_VIEW_TOPS)): shift-views-%: scripts/shift_view_config.py
	@mkdir -p $(BUILD)/shift_views
	python3 scripts/shift_view_config.py signoff/$*.toml $(BUILD)/shift_views/$*.toml
	signoff run $(BUILD)/shift_views/$*.toml --only timing -j $(THREADS) --out $(BUILD)/shift_views/$* \
	  > $(BUILD)/shift_views/$*.log 2>&1; status=$$?; cat $(BUILD)/shift_views/$*.log; test $$status -eq 0
	@grep -q "^SIGNOFF PARTIAL" $(BUILD)/shift_views/$*.log && ! grep -Eq "^(FAIL|ERROR)" $(BUILD)/shift_views/$*.log

# Only SIGNOFF PASS passes: an open item ends the command with exit 0
signoff-lane_slice signoff-volume_assembler signoff-volume_assembler_eco1: signoff-%: %-views
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/$*.toml --out $(BUILD)/signoff/$* $(SIGNOFF_FLAGS) 2>&1 | tee $(BUILD)/signoff/$*.log
	@grep -q "^SIGNOFF PASS" $(BUILD)/signoff/$*.log

# The release bars of one configuration, in a folder of their own, once its
# recorded run is in place
.PHONY: $(RELEASE_BAR_STEPS)
$(RELEASE_BAR_STEPS): release-bars-%:
	@mkdir -p $(BUILD)/release_bars
	signoff run signoff/$*.toml --release --out $(BUILD)/release_bars/$* 2>&1 | tee $(BUILD)/release_bars/$*.log
	@grep -q "^SIGNOFF PASS" $(BUILD)/release_bars/$*.log

