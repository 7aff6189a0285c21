# ============================================================================
# settings.tcl : settings of the clock-gated revision
# ============================================================================

# Spare cells for metal-only ECOs, about 1% of each level's final cells
# (16,600 in the partition, 49,200 in the top's own logic at release 1.1),
# in groups of eight spread over the rows
set spare_groups [dict get {lane_slice 20 volume_assembler 60} $level]
set spare_masters {
    flop  sg13g2_sdfrbpq_1
    mux   sg13g2_mux2_1
    nand  sg13g2_nand2_1
    nor   sg13g2_nor2_1
    inv   sg13g2_inv_2
    buf   sg13g2_buf_4
    aoi   sg13g2_a21oi_1
    oai   sg13g2_o21ai_1
}

# Each tie cell takes the inputs of these spares, at most eight pins, to
# keep within the library's fanout limit
set spare_ties {
    0 {flop mux}
    1 {nand nor inv buf}
    2 {aoi oai}
}

# The top's placement also weighs timing. The run arbiter's read pointer
# into the labeler's lane counts placed 0.57 ns short before repair with
# routability alone, and 0.32 ns over with timing weights as well
# (runs/lp_01_placement.rst)
if {$level eq "volume_assembler"} {
    set place_aims {-routability_driven -timing_driven}
}

# Clock gates of more than this many sinks are split by place. At the top,
# whose tree is built on listed nets, the trees below the gates come first
# and each gate's clock pin is then taken ahead by its measured delay. The
# partition's tree balances its gates unaided (0.14 ns of spread at its
# registers).
set gate_split_fanout  [dict get {lane_slice 0 volume_assembler 40} $level]
set gate_split_size    32
set gate_clock_advance [dict get {lane_slice none volume_assembler measured} $level]

# clock muxes whose test clock joins the top's core_clk tree in scan shift
set clock_mux_cells [dict get {lane_slice {} volume_assembler {u_cfg_clock_mux.u_cell}} $level]

# Clock nets are repaired after the tree where the placement estimate of
# their slew exceeds this aim, the clock-path slew limit of 0.24 ns with
# room for the third that routing added to such nets
set clock_slew_aim 0.17
