# ============================================================================
# grid.tcl : lane_slice power grid
# ============================================================================

source $flow_dir/grid_settings.tcl
source $flow_dir/supplies.tcl

set block [ord::get_db_block]
set ring_banks {}
set rotated {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {[$inst getOrient] in {R0 MX MY R180}} {
        lappend ring_banks [$inst getName]
    } else {
        lappend rotated [$inst getName]
    }
}

# Core: rails up to TopMetal1 straps, which are the partition's supply pins
# and run to the outline so that the top's straps meet them
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch \
    -offset $tm1_offset -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Unrotated ring banks: Metal5 straps across their upright Metal4 bars
define_pdn_grid -macro -name ring_banks -instances $ring_banks -halo {0 0 0 0}
add_pdn_stripe -grid ring_banks -layer Metal5 -width $m5_width -pitch $m5_pitch \
    -offset [expr {$m5_pitch / 4.0}] -starts_with POWER
add_pdn_connect -grid ring_banks -layers {Metal4 Metal5}
add_pdn_connect -grid ring_banks -layers {Metal5 TopMetal1}

# Rotated table: its bars lie east to west, fed straight from TopMetal1
define_pdn_grid -macro -name rotated -instances $rotated -halo {0 0 0 0}
add_pdn_connect -grid rotated -layers {Metal4 TopMetal1}

pdngen
