#!/usr/bin/env bash
# Engine Liberty models (late and early, per corner) against the flat timing
# of the routed engine
# usage: scripts/check_engine_model.sh [--out DIR] [--models DIR] [--corners "ss tt ff"]
set -uo pipefail
export TMPDIR=/tmp

reports=build/checks/engine_model
models=build/csi_engine/views
corners="ss tt ff"
while [[ $# -gt 0 ]]; do
    case $1 in
        --out) reports=$2; shift 2 ;;
        --models) models=$2; shift 2 ;;
        --corners) corners=$2; shift 2 ;;
        *) echo "usage: $0 [--out DIR] [--models DIR] [--corners \"ss tt ff\"]" >&2; exit 2 ;;
    esac
done
mkdir -p "$reports"
rm -f "$reports"/*.txt "$reports"/*.log "$reports"/*.v

# Libraries as the flow reads them
database=$(make -pq FORCE 2>/dev/null)
make_list() {
    sed -n "s/^$1 := //p" <<< "$database"
}
sram_libs=$(make_list SRAM_LIBS)
declare -A cell_libs=([ss]=$(make_list SLOW_CELL_LIBS) [tt]=$(make_list TYPICAL_CELL_LIBS) [ff]=$(make_list FAST_CELL_LIBS))
declare -A lane_corner=([ss]=slow [tt]=typical [ff]=fast)

netlist=build/csi_engine/final.v
spef=build/csi_engine/final.spef
sdc=$models/csi_engine_func.sdc
if [[ -z $models || ! -d $models ]]; then
    echo "FAIL model: no model folder $models" >&2
    exit 1
fi
for corner in $corners; do
    if [[ -z ${cell_libs[$corner]:-} ]]; then
        echo "FAIL model: unknown corner $corner" >&2
        exit 1
    fi
done
for file in "$netlist" "$spef" "$sdc" $sram_libs ${cell_libs[ss]} ${cell_libs[tt]} ${cell_libs[ff]}; do
    if [[ ! -f $file ]]; then
        echo "FAIL model: $file missing" >&2
        exit 1
    fi
done

# Context: one engine instance behind ports of the same names
context=$reports/context.v
awk '
    /^module csi_engine / { module = 1; next }
    module && /^ *(input|output|inout) / { declarations = declarations $0 "\n"; name = $NF; sub(/;$/, "", name); ports[++count] = name; next }
    module && count && /^ *$/ { exit }
    END {
        if (!count) exit 1
        printf "module engine_context (%s", ports[1]
        for (i = 2; i <= count; i++) printf ",\n    %s", ports[i]
        printf ");\n%s\n csi_engine engine (.%s(%s)", declarations, ports[1], ports[1]
        for (i = 2; i <= count; i++) printf ",\n    .%s(%s)", ports[i], ports[i]
        printf ");\nendmodule\n"
    }' "$netlist" > "$context"
if [[ $? -ne 0 ]]; then
    echo "FAIL model: no port declarations found in $netlist" >&2
    exit 1
fi

# Flat side, then model side, per corner
status=0
summary=$reports/summary.txt
echo "# written by scripts/check_engine_model.sh" > "$summary"
for corner in $corners; do
    lane_lib=build/csi_lane/csi_lane_${lane_corner[$corner]}.lib
    model=$models/csi_engine_$corner.lib
    early_model=$models/csi_engine_${corner}_early.lib
    verdict=""
    for file in "$lane_lib" "$model" "$early_model"; do
        if [[ ! -f $file ]]; then
            verdict="FAIL model $corner: $file missing"
        fi
    done
    if [[ -z $verdict ]]; then
        CHECK_CORNER=$corner CHECK_SIDE=flat CHECK_REPORTS=$reports \
        CHECK_LIBS="${cell_libs[$corner]} $sram_libs $lane_lib" \
        CHECK_NETLIST=$netlist CHECK_SPEF=$spef \
            timeout 3600 sta -no_init -no_splash -threads 2 -exit scripts/check_engine_model.tcl \
            > "$reports/flat_$corner.log" 2>&1
        result=$?
        if [[ $result -ne 0 || ! -s $reports/flat_$corner.txt ]]; then
            verdict="FAIL model $corner: flat timing stopped with exit $result, see $reports/flat_$corner.log"
        fi
    fi
    if [[ -z $verdict ]]; then
        CHECK_CORNER=$corner CHECK_SIDE=model CHECK_REPORTS=$reports \
        CHECK_LIBS="$model ${cell_libs[$corner]}" CHECK_EARLY_MODEL=$early_model \
        CHECK_CONTEXT=$context CHECK_SDC=$sdc \
            timeout 600 sta -no_init -no_splash -threads 2 -exit scripts/check_engine_model.tcl \
            > "$reports/model_$corner.log" 2>&1
        result=$?
        grep -E "^(PASS|FAIL) $corner " "$reports/model_$corner.log"
        verdict=$(grep -E "^(PASS|FAIL) model $corner" "$reports/model_$corner.log" | tail -1)
        if [[ -z $verdict || $result -ne 0 && $verdict == PASS* ]]; then
            verdict="FAIL model $corner: sta stopped with exit $result, see $reports/model_$corner.log"
        fi
    fi
    cat "$reports/model_$corner.txt" >> "$summary" 2>/dev/null
    echo "$verdict" >> "$summary"
    echo "$verdict"
    if [[ $verdict != PASS* ]]; then
        status=1
    fi
done

exit $status
