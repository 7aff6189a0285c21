# ============================================================================
# handoff_clock_slew.sed : hand-off SDC without its clock-path slew limit
# ============================================================================
/^set_max_transition -clock_path/d
