# ============================================================================
# model.mk : protocol and pipeline models (outside CI)
# ============================================================================

MODEL_DIR     := build/model
MODEL_THREADS ?= 4
RUMUR_FLAGS   := --threads $(MODEL_THREADS) --deadlock-detection off

.PHONY: model

# each model must pass, and each variant with a rule removed must fail
model: $(MODEL_DIR)/lane_align.pass $(MODEL_DIR)/labeler_pipeline.pass \
       $(MODEL_DIR)/lane_align_no_skew_rule.fail $(MODEL_DIR)/lane_align_no_fault_rules.fail \
       $(MODEL_DIR)/labeler_pipeline_stale_fill.fail
	@echo "model: all checks as expected"

$(MODEL_DIR)/%.m: model/%.m
	@mkdir -p $(MODEL_DIR)
	cp $< $@

$(MODEL_DIR)/lane_align_no_skew_rule.m: model/lane_align.m
	@mkdir -p $(MODEL_DIR)
	sed 's/^  SKEW_RULE  : true;/  SKEW_RULE  : false;/' $< > $@
	grep -q 'SKEW_RULE  : false;' $@

$(MODEL_DIR)/lane_align_no_fault_rules.m: model/lane_align.m
	@mkdir -p $(MODEL_DIR)
	sed -e 's/^  LOCK_RULE  : true;/  LOCK_RULE  : false;/' -e 's/^  ROW_RULE   : true;/  ROW_RULE   : false;/' $< > $@
	grep -q 'LOCK_RULE  : false;' $@
	grep -q 'ROW_RULE   : false;' $@

$(MODEL_DIR)/labeler_pipeline_stale_fill.m: model/labeler_pipeline.m
	@mkdir -p $(MODEL_DIR)
	sed 's/^  FRESH_FILL : true;/  FRESH_FILL : false;/' $< > $@
	grep -q 'FRESH_FILL : false;' $@

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.m
	rumur $(RUMUR_FLAGS) --output $(MODEL_DIR)/$*.c $<
	cc -O2 -mcx16 -o $@ $(MODEL_DIR)/$*.c -lpthread

$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.verifier
	timeout 300 $< > $(MODEL_DIR)/$*.log 2>&1
	grep -q 'No error found' $(MODEL_DIR)/$*.log
	touch $@

$(MODEL_DIR)/%.fail: $(MODEL_DIR)/%.verifier
	timeout 300 $< > $(MODEL_DIR)/$*.log 2>&1 || test $$? -ne 124
	grep -q 'error(s) found' $(MODEL_DIR)/$*.log
	touch $@
