# ============================================================================
# release.mk : hand-off views and the whole sign-off of every level
# ============================================================================

.PHONY: handoff signoff signoff-lane_slice signoff-volume_assembler

# GDS, LEF, Liberty, netlist, SPEF and SDC of the partition and the block
handoff: lane_slice-views volume_assembler-views

# Equivalence of each level's final netlist with the RTL, then one whole
# sign-off run at a time, the partition first, since the top reads its
# views and its verdict. The project's own checks follow.
signoff: handoff
	$(MAKE) lane_slice-final-equivalence
	$(MAKE) volume_assembler-final-equivalence
	$(MAKE) signoff-lane_slice
	$(MAKE) signoff-volume_assembler
	$(MAKE) checks

signoff-lane_slice: lane_slice-views
	signoff run signoff/lane_slice.toml --out $(BUILD)/signoff/lane_slice

signoff-volume_assembler: volume_assembler-views
	signoff run signoff/volume_assembler.toml --out $(BUILD)/signoff/volume_assembler
