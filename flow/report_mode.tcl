# ============================================================================
# report_mode.tcl : stage timing in one more mode
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $results/$::env(STAGE).odb

# Stages from the clock tree on are timed with the tree as built, and the
# port budgets then count from its mean arrival
set placed_only [string match 3_* $::env(STAGE)]
if {!$placed_only} {
    set ::clock_tree_built 1
}
read_sdc $::env(MODE_SDC)
if {!$placed_only} {
    set_propagated_clock [all_clocks]
}
source $flow_dir/rc.tcl

# extracted wires where the stage has them
set spef $results/$::env(STAGE).spef
if {[file exists $spef]} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

source $flow_dir/report.tcl
report_stage $::env(STAGE) $::env(MODE)
