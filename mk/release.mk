# ============================================================================
# release.mk : hand-off views and the whole sign-off of every level
# ============================================================================

.PHONY: handoff signoff signoff-lane_slice signoff-volume_assembler

# GDS, LEF, Liberty, netlist, SPEF and SDC of the partition and the block
handoff: lane_slice-views volume_assembler-views

# Equivalence of each level's final netlist with the RTL, then one whole
# sign-off run at a time, the partition first, since the top reads its
# views and its verdict. The project's own checks, the read-back of the
# hand-off constraints and the reports follow. Every step runs whatever the
# others gave, and a miss fails the target. SIGNOFF_FLAGS passes options to
# the sign-off runs, for example --record.
SIGNOFF_FLAGS ?=
SIGNOFF_STEPS := lane_slice-final-equivalence volume_assembler-final-equivalence \
                 signoff-lane_slice signoff-volume_assembler checks handoff-readback reports

signoff: handoff
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step; then verdict=PASS; \
	    else verdict=FAIL; failed=$$((failed + 1)); fi; \
	    echo "$$verdict $$step ($$(( $$(date +%s) - start )) s)"; \
	done; \
	echo "make signoff: $$failed of $(words $(SIGNOFF_STEPS)) steps failed"; \
	test $$failed -eq 0

# Only SIGNOFF PASS passes: an open item ends the command with exit 0
signoff-lane_slice signoff-volume_assembler: signoff-%: %-views
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/$*.toml --out $(BUILD)/signoff/$* $(SIGNOFF_FLAGS) 2>&1 | tee $(BUILD)/signoff/$*.log
	@grep -q "^SIGNOFF PASS" $(BUILD)/signoff/$*.log
