# ============================================================================
# layout_hooks.tcl : layout steps on the layout tool's own commands
# ============================================================================

# Repair rounds on a routed design. Each round is routed and extracted
# again, and a round that makes timing worse is taken back.
proc repair_routed_design {setup_margin hold_margin rules route_options} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] -route_args $route_options
}

# opens, dead ends and rings of the signal wires
proc wiring_faults {} {
    return [check_wiring]
}
