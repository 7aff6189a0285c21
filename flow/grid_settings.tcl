# ============================================================================
# grid_settings.tcl : power grid pitches common to both levels
# ============================================================================

# TopMetal1 straps run north to south. A VDD strap sits at the offset and a
# VSS strap half a pitch east of it. Both levels use these values, so the
# partition's straps lie under the top's.
set tm1_pitch   60.0
set tm1_width   3.2
set tm1_offset  15.0

# Metal5 straps run east to west over the unrotated ring banks, densely
# enough that each band of the banks' bars meets one of each net
set m5_width    2.0
set m5_pitch    22.48

# Metal1 rails along the rows
set rail_width  0.44
