#!/usr/bin/env bash
# ============================================================================
# flat_sessions.sh : one sta session per mode and corner
# ============================================================================

set -u

# script, report folder, then jobs MODE:CORNER or MODE:CORNER:abstract
script=$1
reports=$2
shift 2
mkdir -p "$reports"

run_job() {
    local mode corner view
    IFS=: read -r mode corner view <<< "$1"
    local name="${mode}_${corner}${view:+_$view}"
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_ABSTRACT=$([ "$view" = abstract ] && echo 1 || echo 0) \
    FLAT_TOP_SDC=${FLAT_TOP_SDC:-${FLAT_TOP_STEM:-constraints/volume_assembler}_$mode.sdc} \
    FLAT_BLOCK_SDC=${FLAT_BLOCK_SDC:-${FLAT_BLOCK_STEM:-constraints/lane_slice}_$mode.sdc} \
    FLAT_REPORTS=$reports CHECK_REPORT=$reports/$name.rpt \
        sta -no_init -no_splash -threads 1 -exit "$script" > "$reports/$name.log" 2>&1
    echo $? > "$reports/$name.status"
}
export -f run_job
export script reports

# four sessions at a time, one thread each
printf '%s\n' "$@" | xargs -P 4 -I{} bash -c 'run_job {}'

# reports in job order; the first failed session gives the exit status
status=0
for job in "$@"; do
    IFS=: read -r mode corner view <<< "$job"
    name="${mode}_${corner}${view:+_$view}"
    if [ -f "$reports/$name.rpt" ]; then
        cat "$reports/$name.rpt"
    fi
    job_status=$(cat "$reports/$name.status" 2>/dev/null || echo 1)
    if [ "$job_status" != 0 ]; then
        grep -E "^(Error|.*: [0-9]+ (misses|pins))" "$reports/$name.log" | tail -3
        echo "session $name exited with $job_status (log $reports/$name.log)"
        [ "$status" = 0 ] && status=$job_status
    fi
done
exit "$status"
