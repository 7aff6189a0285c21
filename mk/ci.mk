# ============================================================================
# ci.mk : continuous-integration checks and their tally
# ============================================================================

CI_LOGS := build/ci

# ----------------------------------------------------------------------------
# Checks, in the order they run
# ----------------------------------------------------------------------------

CI_CHECKS := ci-bench ci-bench-eco1 ci-place ci-equivalence ci-early-lane_slice ci-early-volume_assembler \
             ci-early-volume_assembler_eco1 ci-floorplan

# bench on the RTL with the locked limits and the design file, then its
# coverage and the mutants it must catch
ci-bench:
	signoff run signoff/volume_assembler.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_bench

# the same on the patched sources of ECO 1
ci-bench-eco1:
	$(MAKE) eco1-sources
	signoff run signoff/volume_assembler_eco1.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_bench_eco1

# partition through global placement; the stage stops on an unconstrained
# endpoint, an unmatched constraint, an illegal macro or an open supply
ci-place:
	$(MAKE) lane_slice-place

# placed scan netlist against the RTL
ci-equivalence:
	$(MAKE) lane_slice-equivalence

# constraints of each level in every mode and corner
ci-early-lane_slice:
	signoff run signoff/lane_slice.toml --early build/lane_slice/3_resize.def

# The top's synthesis takes the partition's views from its clock-tree stage
# here, so CI does not route the partition; make signoff uses the final ones.
ci-early-volume_assembler:
	$(MAKE) volume_assembler-synth lane_slice_VIEW_STAGE=4_cts
	signoff run signoff/volume_assembler.toml --early build/volume_assembler/synth/volume_assembler.v

# ECO 1's synthesized netlist on the same partition views
ci-early-volume_assembler_eco1:
	$(MAKE) eco1-synth lane_slice_VIEW_STAGE=4_cts
	signoff run signoff/volume_assembler_eco1.toml --early build/volume_assembler_eco1/synth/volume_assembler.v \
	  --out build/signoff/ci_early_eco1

# utilization, keep-outs, pin sides, macro orientation, chains, routing layers
ci-floorplan:
	$(MAKE) lane_slice-check

# ----------------------------------------------------------------------------
# Tally
# ----------------------------------------------------------------------------

# Each check runs to the end whatever the others did, and its log is kept.
# The last line is the tally, and a failed check makes the target fail.
ci:
	@mkdir -p $(CI_LOGS); \
	passed=0; failed=0; \
	for check in $(CI_CHECKS); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$check > $(CI_LOGS)/$$check.log 2>&1; then \
	        passed=$$((passed + 1)); verdict=PASS; \
	    else \
	        failed=$$((failed + 1)); verdict=FAIL; \
	        tail -n 40 $(CI_LOGS)/$$check.log; \
	    fi; \
	    echo "$$verdict $$check ($$(( $$(date +%s) - start )) s, log $(CI_LOGS)/$$check.log)"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: ci $(CI_CHECKS)
