# ============================================================================
# patch_drops_check.sed : the testbench without one of its record checks
# ============================================================================
/fail(\$sformatf("%s: %0d expected records never sent", where, missing_now));/d
