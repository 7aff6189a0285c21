# ============================================================================
# rc.tcl : wire parasitics for estimates before extraction
# ============================================================================

# layer values come from the technology LEF
set_wire_rc -signal -layers {Metal2 Metal3}
set_wire_rc -clock  -layers {Metal4 Metal5}
