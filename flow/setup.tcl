# ============================================================================
# setup.tcl : libraries, corners and wire models for every stage
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
set level    $::env(LEVEL)
set results  $::env(RESULTS)
set threads  $::env(THREADS)
file mkdir $results/reports

set_thread_count $threads

# PDK
set pdk       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_dir  $pdk/sg13g2_stdcell
set sram_dir  $pdk/sg13g2_sram
# The flow's platform views of the cells, which sign-off reads too: the
# kit's own technology LEF names its top via rules differently
set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef  $platform/lef/sg13g2_tech.lef
set cell_lef  $platform/lef/sg13g2_stdcell.lef
# The platform's Liberty of the cells, which sign-off times with too. The
# kit's later revision differs by up to 43 ps on one partition path.
set cell_lib(slow) $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(fast) $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set cell_lib(typ)  $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set sram_corner(slow) slow_1p08V_125C
set sram_corner(fast) fast_1p32V_m55C
set sram_corner(typ)  typ_1p20V_25C

# level settings: macro masters, hardened blocks, sizes
source $flow_dir/$level/settings.tcl

# settings of a revision, where one is built
if {[info exists ::env(VARIANT)]} {
    source $flow_dir/$::env(VARIANT)/settings.tcl
}

# LEF
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
}
foreach block $block_masters {
    read_lef $::env(BLOCK_VIEWS)/$block.lef
}

# Liberty by corner; views are written with one corner loaded
set corners {slow fast}
if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $cell_lib($corner)
    foreach master $sram_masters {
        read_liberty -corner $corner $sram_dir/lib/${master}_$sram_corner($corner).lib
    }
    foreach block $block_masters {
        read_liberty -corner $corner $::env(BLOCK_VIEWS)/${block}_$corner.lib
    }
}

# cells the flow never adds
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp
              sg13g2_fill_* sg13g2_decap_* sg13g2_dlh* sg13g2_dll* sg13g2_sdf*}

# steps on the layout tool's own commands
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}

# proc shared by the stages
proc load_constraints {} {
    read_sdc $::env(SDC)
    source $::flow_dir/rc.tcl
}
