# ============================================================================
# handoff_spef.tcl : extracted parasitics of one level per corner
# ============================================================================

foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# The kit's rules hold one nominal model. The slow corner takes every
# capacitance 12% up and the fast corner 12% down, with the resistance
# kept, which is the spread that sign-off gives the same rules. Each
# adjust_rc scales the extracted values, not the last adjusted ones.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)

foreach {corner factor} {typ 1.0 slow 1.12 fast 0.88} {
    adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
    write_spef $::env(HANDOFF_VIEWS)/$::env(LEVEL)_$corner.spef
}
