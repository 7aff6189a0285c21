# ============================================================================
# ci.mk : continuous-integration checks and their tally
# ============================================================================

CI_LOGS    := build/ci
CI_THREADS ?= 4

# ----------------------------------------------------------------------------
# Checks, in three sequences that run side by side
# ----------------------------------------------------------------------------

# Release 2.2's bench, coverage and mutants on its top, whose bench runs
# the partition's RTL, and its partition's bench
CI_BENCH   := ci-bench-r22 ci-bench-lane_slice_r22

# The frozen releases: locked limits, design files and early sign-off
CI_RELEASE := ci-release-files ci-place ci-early-lane_slice ci-early-volume_assembler \
              ci-early-volume_assembler_eco1 ci-floorplan

# Release 2.0's partition through global placement, the proof of its placed
# netlist, the lock and design file of its top, the early sign-off of both
# of its levels, and the check that the testbench patches of releases 2.0
# to 2.2 only add lines, with its failing case. Release 2.2's partition
# through global placement and the early sign-off of both its levels,
# whose top takes the partition's views from its clock-tree stage.
CI_LP      := ci-place-lp ci-equivalence-lp ci-files-lp ci-early-lane_slice_lp ci-early-volume_assembler_lp \
              ci-floorplan-lp ci-patch-lp ci-early-lane_slice_r22 ci-early-volume_assembler_r22

CI_CHECKS  := $(CI_BENCH) $(CI_RELEASE) $(CI_LP)

ci-bench-r22: r22-sources
	signoff run signoff/volume_assembler_r22.toml --only lock,design,bench,coverage,mutants \
	  --out build/signoff/ci_bench_r22

ci-bench-lane_slice_r22: r22-sources
	signoff run signoff/lane_slice_r22.toml --only lock,design,bench --out build/signoff/ci_bench_lane_slice_r22

ci-files-lp: lp-sources
	signoff run signoff/volume_assembler_lp.toml --only lock,design --out build/signoff/ci_files_lp

# lock and design file of each frozen configuration
ci-release-files: eco1-sources
	for config in lane_slice volume_assembler volume_assembler_eco1; do \
	  signoff run signoff/$$config.toml --only lock,design --out build/signoff/ci_files_$$config || exit 1; \
	done

# partition through global placement; the stage stops on an unconstrained
# endpoint, an unmatched constraint, an illegal macro or an open supply
ci-place:
	$(MAKE) lane_slice-place THREADS=$(CI_THREADS)

# constraints of each level in every mode and corner
ci-early-lane_slice:
	signoff run signoff/lane_slice.toml --early build/lane_slice/3_resize.def

# The top's synthesis takes the partition's views from its clock-tree stage
# here, so CI does not route the partition; make signoff uses the final ones.
ci-early-volume_assembler:
	$(MAKE) volume_assembler-synth lane_slice_VIEW_STAGE=4_cts THREADS=$(CI_THREADS)
	signoff run signoff/volume_assembler.toml --early build/volume_assembler/synth/volume_assembler.v

# ECO 1's synthesized netlist on the same partition views
ci-early-volume_assembler_eco1:
	$(MAKE) eco1-synth lane_slice_VIEW_STAGE=4_cts THREADS=$(CI_THREADS)
	signoff run signoff/volume_assembler_eco1.toml --early build/volume_assembler_eco1/synth/volume_assembler.v \
	  --out build/signoff/ci_early_eco1

# utilization, keep-outs, pin sides, macro orientation, chains, routing layers
ci-floorplan:
	$(MAKE) lane_slice-check THREADS=$(CI_THREADS)

# the revision's partition, placed with its spare cells, and its netlist
# proved equal to the revision's RTL
ci-place-lp:
	$(MAKE) lane_slice_lp-place THREADS=$(CI_THREADS)

ci-equivalence-lp:
	$(MAKE) lane_slice_lp-equivalence THREADS=$(CI_THREADS)

ci-early-lane_slice_lp:
	signoff run signoff/lane_slice_lp.toml --early build/lp/lane_slice/3_resize.def --out build/signoff/ci_early_lane_slice_lp

ci-early-volume_assembler_lp:
	$(MAKE) volume_assembler_lp-synth lane_slice_VIEW_STAGE=4_cts THREADS=$(CI_THREADS)
	signoff run signoff/volume_assembler_lp.toml --early build/lp/volume_assembler/synth/volume_assembler.v \
	  --out build/signoff/ci_early_volume_assembler_lp

ci-early-lane_slice_r22:
	$(MAKE) lane_slice_r22-place THREADS=$(CI_THREADS)
	signoff run signoff/lane_slice_r22.toml --early build/r22/lane_slice/3_resize.def --out build/signoff/ci_early_lane_slice_r22

ci-early-volume_assembler_r22:
	$(MAKE) volume_assembler_r22-synth lane_slice_VIEW_STAGE=4_cts THREADS=$(CI_THREADS)
	signoff run signoff/volume_assembler_r22.toml --early build/r22/volume_assembler/synth/volume_assembler.v \
	  --out build/signoff/ci_early_volume_assembler_r22

# the revision's outline against release 1.0's, and its utilization
ci-floorplan-lp:
	$(MAKE) lane_slice_lp-check THREADS=$(CI_THREADS)

ci-patch-lp:
	$(MAKE) lp-patch-check lp-patch-check-case eco2-patch-check r22-patch-check

# ----------------------------------------------------------------------------
# Tally
# ----------------------------------------------------------------------------

# Each sequence runs its checks to the end whatever they gave, and keeps
# each log. The three sequences run side by side; the last line is the
# tally, and a failed check makes the target fail.
ci_sequence = for check in $(1); do \
                start=$$(date +%s); \
                if $(MAKE) --no-print-directory $$check > $(CI_LOGS)/$$check.log 2>&1; then verdict=PASS; \
                else verdict=FAIL; fi; \
                echo "$$verdict $$check ($$(( $$(date +%s) - start )) s, log $(CI_LOGS)/$$check.log)"; \
              done

ci:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS); \
	start=$$(date +%s); \
	$(MAKE) --no-print-directory eco1-sources lp-sources eco2-sources r22-sources > $(CI_LOGS)/sources.log 2>&1 || { cat $(CI_LOGS)/sources.log; exit 1; }; \
	( $(call ci_sequence,$(CI_BENCH)) ) > $(CI_LOGS)/bench.tally & \
	( $(call ci_sequence,$(CI_RELEASE)) ) > $(CI_LOGS)/release.tally & \
	( $(call ci_sequence,$(CI_LP)) ) > $(CI_LOGS)/lp.tally & \
	wait; \
	cat $(CI_LOGS)/bench.tally $(CI_LOGS)/release.tally $(CI_LOGS)/lp.tally; \
	for check in $$(grep -h "^FAIL" $(CI_LOGS)/*.tally | cut -d' ' -f2); do tail -n 40 $(CI_LOGS)/$$check.log; done; \
	passed=$$(cat $(CI_LOGS)/*.tally | grep -c "^PASS" || true); \
	failed=$$(cat $(CI_LOGS)/*.tally | grep -c "^FAIL" || true); \
	echo "$$passed passed, $$failed failed in $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0 -a $$passed -eq $(words $(CI_CHECKS))

.PHONY: ci $(CI_CHECKS)
