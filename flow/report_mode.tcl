# ============================================================================
# report_mode.tcl : stage timing in one more mode
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $results/$::env(STAGE).odb
read_sdc $::env(MODE_SDC)
source $flow_dir/rc.tcl
estimate_parasitics -placement

source $flow_dir/report.tcl
report_stage $::env(STAGE) $::env(MODE)
