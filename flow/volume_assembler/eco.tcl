# ============================================================================
# eco.tcl : volume_assembler setup margin on the routed design
# ============================================================================

# Sign-off extracts the slow corner with more resistance than the flow's
# rules. On the wires from the north edge to the partitions' scan pins that
# cost up to 0.15 ns, so setup is repaired here with that margin. In scan
# shift the raw reset reaches about 6,000 registers through a chain of
# repair buffers against its 6.0 ns bound, and gets twice the margin.
set setup_margin [expr {$mode eq "shift" ? 0.3 : 0.15}]
repair_timing -setup -setup_margin $setup_margin
