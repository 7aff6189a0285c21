# ============================================================================
# flat_design.tcl : block and partitions linked flat in sta
# ============================================================================

set corner    $::env(FLAT_CORNER)
set mode      $::env(FLAT_MODE)
set flat_dir  $::env(FLAT_DIR)
set top       volume_assembler
set partition lane_slice

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------

set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_corner(slow) slow_1p08V_125C
set cell_corner(fast) fast_1p32V_m40C
set sram_corner(slow) slow_1p08V_125C
set sram_corner(fast) fast_1p32V_m55C
set sram_masters {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
                  RM_IHPSG13_2P_256x16_c2_bm_bist}

# cells as sign-off times them, from the platform's Liberty
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner($corner).lib
foreach master $sram_masters {
    read_liberty $pdk/sg13g2_sram/lib/${master}_$sram_corner($corner).lib
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

# With FLAT_ABSTRACT set, the partitions are timed by their Liberty view, as
# the top's own flow and sign-off see them
set abstract [expr {[info exists ::env(FLAT_ABSTRACT)] && $::env(FLAT_ABSTRACT)}]
if {$abstract} {
    read_liberty $::env(FLAT_VIEWS)/${partition}_$corner.lib
} else {
    read_verilog $flat_dir/$partition.v
}
read_verilog $flat_dir/$top.v
link_design $top

set partitions [lsort [lmap cell [get_cells -filter "ref_name == $partition"] {get_full_name $cell}]]
if {[llength $partitions] != 4} {
    error "expected four $partition instances, found [llength $partitions]"
}

read_spef $flat_dir/${top}_$corner.spef
if {!$abstract} {
    foreach instance $partitions {
        read_spef -path $instance $flat_dir/${partition}_$corner.spef
    }
}

# ----------------------------------------------------------------------------
# Partition constraints inside one instance
# ----------------------------------------------------------------------------

# The partition SDC is read once for each instance, scoped to it. Only its
# path exceptions on inner cells and pins apply. Clocks, port delays, drivers,
# loads, derates and modes come from the top SDC, and a partition clock is
# replaced by the top clock that reaches its port in that instance.
namespace eval ::partition_sdc {
    variable clock_ports {}
    variable clock_map {}
    variable clock_path_limits {}
    variable apply 0

    proc port_marker {names} {
        lmap name $names { string cat "port:" $name }
    }
    proc is_marker {words} {
        foreach word $words {
            if {[string match "port:*" $word]} {
                return 1
            }
        }
        return 0
    }

    proc get_ports {args} { port_marker [lindex $args end] }
    proc all_inputs {args} { port_marker "*" }
    proc all_outputs {args} { port_marker "*" }
    proc current_design {args} { return "port:*" }
    proc at_mean_arrival {clock} { list -clock $clock }
    proc mean_clock_arrival {args} { return 0.0 }

    proc create_clock {args} {
        variable clock_ports
        set name [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
        set port [string range [lindex $args end] 5 end]
        dict set clock_ports $name $port
    }
    proc get_clocks {args} {
        variable clock_map
        variable apply
        if {!$apply} {
            return {}
        }
        set names {}
        foreach name [lindex $args end] {
            if {![dict exists $clock_map $name]} {
                error "partition clock $name has no top clock at its port"
            }
            lappend names [dict get $clock_map $name]
        }
        ::get_clocks $names
    }
    proc all_clocks {} {
        variable clock_map
        ::get_clocks [dict values $clock_map]
    }

    foreach command {set_clock_uncertainty set_timing_derate set_case_analysis set_driving_cell
                     set_load set_max_fanout set_input_delay set_output_delay set_input_transition} {
        proc $command {args} {}
    }
    proc set_max_transition {args} {
        variable clock_path_limits
        variable apply
        if {$apply && "-clock_path" in $args} {
            lappend clock_path_limits [lindex $args 0]
        }
    }
    proc source {file} {
        if {[file tail $file] ne "sdc.tcl"} {
            uplevel 1 [list ::source $file]
        }
    }

    # exceptions that start or end at a partition port belong to the top
    foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
        proc $command {args} [string map [list COMMAND $command] {
            variable apply
            if {$apply && ![is_marker [concat {*}$args]]} {
                eval ::COMMAND $args
            }
        }]
    }
    foreach command {create_generated_clock set_clock_groups set_clock_latency set_disable_timing
                     set_propagated_clock set_sense} {
        proc $command {args} [list error "$command in the partition SDC has no flat meaning here"]
    }
}

# top clock reaching a port of one partition instance
proc clock_at_port {instance port} {
    foreach pin [get_pins -quiet -of_objects [get_nets $instance/$port]] {
        set clocks [get_property $pin clocks]
        if {[llength $clocks]} {
            return [get_name [lindex $clocks 0]]
        }
    }
    return ""
}

proc read_partition_sdc {file instance} {
    # first pass learns the partition's clocks and their ports, the second
    # applies the exceptions inside the instance
    set ::partition_sdc::clock_ports {}
    set ::partition_sdc::clock_map {}
    set ::partition_sdc::apply 0
    with_output_to_variable ignored [list current_instance $instance]
    namespace eval ::partition_sdc [list source $file]
    with_output_to_variable ignored current_instance

    dict for {name port} $::partition_sdc::clock_ports {
        set clock [clock_at_port $instance $port]
        if {$clock ne ""} {
            dict set ::partition_sdc::clock_map $name $clock
        }
    }

    set ::partition_sdc::apply 1
    with_output_to_variable ignored [list current_instance $instance]
    namespace eval ::partition_sdc [list source $file]
    with_output_to_variable ignored current_instance
}

# ----------------------------------------------------------------------------
# Constraints of the mode
# ----------------------------------------------------------------------------

# clock-path slew limits of the top SDC, for the slew check
set top_clock_path_limits {}
rename set_max_transition hold_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        lappend ::top_clock_path_limits [list [lindex $args 0] [lrange $args 1 end]]
    }
    eval hold_set_max_transition $args
}

# port budgets follow the built trees, as in the flow after the tree
set ::clock_tree_built 1
read_sdc $::env(FLAT_TOP_SDC)
rename set_max_transition {}
rename hold_set_max_transition set_max_transition
set_propagated_clock [all_clocks]

if {!$abstract} {
    foreach instance $partitions {
        read_partition_sdc $::env(FLAT_BLOCK_SDC) $instance
    }
}

# where the parasitics came from, for the reports
set sources {}
foreach level [list $partition $top] {
    if {$abstract && $level eq $partition} {
        lappend sources "$partition by its $corner Liberty view"
        continue
    }
    set source_file [open $flat_dir/$level.source]
    lappend sources [string trim [read $source_file]]
    close $source_file
}
set parasitics_source [join $sources ", "]
