#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh : gate-level scan shift simulation of one level
# ============================================================================

set -euo pipefail

# level, output folder, then the netlists with the partition's first
level=$1
output=$2
shift 2
netlists=("$@")
scripts=$(dirname "$(readlink -f "$0")")
mkdir -p "$output"

# Cell models from the kit's Liberty, macros as empty boxes: in shift mode
# every flop takes its scan input, so nothing reads the SRAMs
liberty_args="read_liberty -ignore_miss_func $SCAN_CELL_LIB;"
for lib in $SCAN_MACRO_LIBS; do
    liberty_args+=" read_liberty -lib $lib;"
done
yosys -q -p "$liberty_args write_verilog -noattr $output/cells.v; write_verilog -noattr -blackboxes $output/macros.v" > "$output/cells.log" 2>&1

# Scan flops expected in the chains: the level's own and those of every
# partition instance it holds. A spare flop (spare_*) counts once a
# metal-only ECO has put it to use, and a free one joins no chain.
top_netlist=${netlists[-1]}
top_counts=$(python3 "$scripts/scan_flops.py" "$top_netlist")
read -r flops free spares <<< "$top_counts"
if [ "${#netlists[@]}" -gt 1 ]; then
    partition_netlist=${netlists[0]}
    partition=$(grep -m1 -oE '^module \w+' "$partition_netlist" | awk '{print $2}')
    instances=$(grep -cE "^\s*$partition\s+\S+\s*\(" "$top_netlist" || true)
    partition_counts=$(python3 "$scripts/scan_flops.py" "$partition_netlist")
    read -r partition_flops partition_free partition_spares <<< "$partition_counts"
    flops=$((flops + instances * partition_flops))
    free=$((free + instances * partition_free))
    if [ -n "$partition_spares" ]; then
        spares="${spares:+$spares }$partition: $partition_spares"
    fi
fi
echo "$level: $flops scan flops in ${netlists[*]}"
echo "$level: spare flops in use ${spares:-none}, $free free ones left out"

env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
    --x-initial unique --x-assign unique \
    --top-module "scan_shift_$level" -Mdir "$output/obj" \
    "$output/cells.v" "$output/macros.v" "$scripts/scan_clock_gates.sv" "${netlists[@]}" \
    "$scripts/scan_shifter.sv" "$scripts/scan_shift_$level.sv" > "$output/build.log" 2>&1 \
    || { tail -20 "$output/build.log"; exit 1; }

"$output/obj/Vscan_shift_$level" +verilator+rand+reset+2 +flops="$flops" > "$output/shift.log" 2>&1 || true
grep -vE '^(- |\s*$)' "$output/shift.log" | grep -vE 'Verilog \$finish' | tee "$output/shift.rpt"
grep -q '^SCAN PASS' "$output/shift.log"
