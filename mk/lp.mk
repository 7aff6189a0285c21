# ============================================================================
# lp.mk : release 2.0, the clock-gated revision of both levels
# ============================================================================

# The revision's sources are release 1.1's (rtl/ with ECO 1's patches) and
# the patches in revision/lp/, applied in name order to a copy. Its levels
# are built by the same rules in a build folder of their own, where the
# partition and the top keep their module names.
LP_BUILD   = $(BUILD)/lp
LP_SRC     = $(LP_BUILD)/src
LP_PATCHES = $(sort $(wildcard revision/lp/*.patch))
LP_FLOW    = $(sort $(wildcard flow/lp/*.tcl))

.PHONY: lp-sources lp-flow lp-checks lp-handoff lp-readback

lp-sources: $(LP_SRC)/patched.sum

$(LP_BUILD)/stamps/sources.sum: FORCE $(ECO1_SRC)/patched.sum
	$(call stamp,$(ECO1_SRC)/patched.sum $(LP_PATCHES),lp)
$(LP_SRC)/patched.sum: $(LP_BUILD)/stamps/sources.sum
	rm -rf $(LP_SRC) && mkdir -p $(LP_SRC)
	cp -r $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(LP_SRC)/
	for patch in $(LP_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(LP_SRC) < $$patch > /dev/null || { echo "$$patch does not apply"; exit 1; }; \
	done
	cd $(LP_SRC) && sha256sum rtl/*.sv tb/*.sv > patched.sum

# The level rules in the revision's build folder, on its sources and with
# the flow's steps of the revision (flow/lp/)
lp_rtl  = $(LP_SRC)/rtl/va_pkg.sv $(filter-out $(LP_SRC)/rtl/va_pkg.sv,$(sort $(wildcard $(LP_SRC)/rtl/*.sv)))
lp_make = $(MAKE) --no-print-directory BUILD=$(LP_BUILD) RTL_FILES="$(lp_rtl)" \
          LAYOUT_VARIANT=lp LAYOUT_VARIANT_FILES="$(LP_FLOW)" CHECK_RTL=$(LP_SRC)/rtl

# for example make lane_slice_lp-final or volume_assembler_lp-grt
lane_slice_lp-%: lp-sources
	$(lp_make) lane_slice-$*
volume_assembler_lp-%: lp-sources
	$(lp_make) volume_assembler-$*

# hand-off views, the project's checks and the read-back of the SDC
lp-handoff: lp-sources
	$(lp_make) handoff
lp-checks: lp-sources
	$(lp_make) checks
lp-readback: lp-sources
	$(lp_make) handoff-readback

# ----------------------------------------------------------------------------
# Sign-off of the revision
# ----------------------------------------------------------------------------

# Each run writes where the revision's read-back looks for it
.PHONY: signoff-lane_slice_lp signoff-volume_assembler_lp
signoff-lane_slice_lp: lp-sources
	$(lp_make) lane_slice-views
	@mkdir -p $(LP_BUILD)/signoff
	signoff run signoff/lane_slice_lp.toml --out $(LP_BUILD)/signoff/lane_slice $(SIGNOFF_FLAGS) \
	  2>&1 | tee $(LP_BUILD)/signoff/lane_slice.log
	@grep -q "^SIGNOFF PASS" $(LP_BUILD)/signoff/lane_slice.log

signoff-volume_assembler_lp: lp-sources
	$(lp_make) volume_assembler-views
	@mkdir -p $(LP_BUILD)/signoff
	signoff run signoff/volume_assembler_lp.toml --out $(LP_BUILD)/signoff/volume_assembler $(SIGNOFF_FLAGS) \
	  2>&1 | tee $(LP_BUILD)/signoff/volume_assembler.log
	@grep -q "^SIGNOFF PASS" $(LP_BUILD)/signoff/volume_assembler.log
