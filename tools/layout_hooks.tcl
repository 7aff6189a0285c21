# ============================================================================
# layout_hooks.tcl : layout steps on the layout tool's own commands
# ============================================================================

# Repair rounds on a routed design. Each round is routed and extracted
# again, and a round that makes timing worse is taken back.
# The wires count with the given capacitance scale: -fill_share puts ten
# times its share on wire capacitance, above a share of 0.002.
proc repair_routed_design {setup_margin hold_margin rules route_options {cap_scale 1.0}} {
    set share [expr {$cap_scale > 1.02 ? ($cap_scale - 1.0) / 10.0 : 0.0005}]
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] -route_args $route_options -fill_share $share
}

# opens, dead ends and rings of the signal wires
proc wiring_faults {} {
    return [check_wiring]
}

# Layers of the nets that an ECO routes again
proc keep_net_layers {nets layers} {
    set_net_routing -layers $layers $nets
}

# Detailed routing of an ECO: antenna violations are cured by metal bridges
# alone, so that the patch adds no diode
proc route_eco {bottom_layer top_layer report} {
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -bridge_antennas \
        -output_drc $report -verbose 1
}
