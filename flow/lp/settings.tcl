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
