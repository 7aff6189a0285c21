# ============================================================================
# scan_swap.tcl : flops to their scan twins
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_twin [dict create \
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1  sg13g2_dfrbp_2  sg13g2_sdfrbp_2]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL" || $scan_enable eq ""} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# Each flop is rebuilt as its twin under the same name. Scan data stays
# open until the chains are stitched by location after global placement.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twin $master_name]} {
        continue
    }
    set name [$inst getName]
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master_name]] "${name}__scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && $net ne ""} {
            [$twin findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$twin findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
}
puts "SCAN: $swapped flops swapped to scan flops"
