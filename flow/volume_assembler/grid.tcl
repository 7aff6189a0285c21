# ============================================================================
# grid.tcl : volume_assembler power grid
# ============================================================================

source $flow_dir/grid_settings.tcl
source $flow_dir/supplies.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The straps continue the partitions' own, so their offset comes from the
# first VDD strap of u_lane0 as placed
set lane [$block findInst u_lane0]
set first 1e12
foreach iterm [$lane getITerms] {
    if {[[$iterm getMTerm] getName] ne "VDD"} {
        continue
    }
    foreach shape [$iterm getGeometries] {
        lassign $shape layer rect
        if {[$layer getName] eq "TopMetal1"} {
            set first [expr {min($first, double([$rect xCenter]) / $dbu)}]
        }
    }
}
set offset [expr {fmod($first - double([$core xMin]) / $dbu, $tm1_pitch)}]

set partitions {}
set rotated {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {[[$inst getMaster] getName] in $block_masters} {
        lappend partitions [$inst getName]
    } else {
        lappend rotated [$inst getName]
    }
}

# Core: rails up to TopMetal1 straps across the die, which meet the
# partitions' straps end to end in the channels
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch \
    -offset $offset -starts_with POWER -extend_to_boundary
# Two columns of cuts join each rail to a strap. Stacks as wide as the
# strap closed about seven Metal2 and Metal4 tracks under every strap, and
# the strip's north-to-south wiring needs them.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2

# Rotated SRAMs: bars east to west, fed straight from TopMetal1
define_pdn_grid -macro -name rotated -instances $rotated -halo {0 0 0 0}
add_pdn_connect -grid rotated -layers {Metal4 TopMetal1}

pdngen

# The generator stops its straps at the partitions' edges. The straps are
# drawn on through the partition column by hand, over the partitions' own
# strap pins and across the channels, so that each of them joins the grid.
set tech [ord::get_db_tech]
set layer [$tech findLayer TopMetal1]
set die [$block getDieArea]
set column_left 1e12
set column_right -1e12
foreach name $partitions {
    set box [[$block findInst $name] getBBox]
    set column_left  [expr {min($column_left, [$box xMin])}]
    set column_right [expr {max($column_right, [$box xMax])}]
}
set half [expr {round($tm1_width * $dbu / 2.0)}]

# They are supply pins as well, as the generator's straps are, so that the
# level above feeds the partitions along their straps. Fed only where the
# generator's pieces reach the south edge, u_lane0 lay 2.6 mm from its feed.
foreach {net shift} [list VDD 0.0 VSS [expr {$tm1_pitch / 2.0}]] {
    set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
    set bterm [lindex [[$block findNet $net] getBTerms] 0]
    set x [expr {[$core xMin] + round(($offset + $shift) * $dbu)}]
    for {} {$x < $column_right} {incr x [expr {round($tm1_pitch * $dbu)}]} {
        if {$x - $half >= $column_left} {
            odb::dbSBox_create $wire $layer [expr {$x - $half}] [$die yMin] [expr {$x + $half}] [$die yMax] STRIPE
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $layer [expr {$x - $half}] [$die yMin] [expr {$x + $half}] [$die yMax]
            $bpin setPlacementStatus FIRM
        }
    }
}
