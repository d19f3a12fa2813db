#!/usr/bin/env bash
# ============================================================================
# mutants_own.sh  Stop mutations in every copy against the top bench
# ============================================================================
# usage: mutants_own.sh OUT CASE...
# MUTANTS_OWN_RUNS, a pattern of plusargs, narrows the runs while a test is
# written; the check itself takes every run.
# A CASE is "none", the unchanged RTL, or a patch of rtl/ that mutates the
# stop's own logic. Every case builds the top bench on a scratch copy of the
# RTL, so the stop module carries the change in all eight copies, and runs
# every run of design.json. A case is "caught" when a run fails or hangs and
# "survived" when every run passes. "none" must survive and each patch must
# be caught; anything else, or a case that cannot be built, fails the check.
set -uo pipefail

if [ $# -lt 2 ]; then
    echo "usage: $0 OUT CASE..." >&2
    exit 2
fi

out=$1
shift
root=$(pwd)
# The scratch builds run in their own folders, so the output folder is made absolute
case $out in
    /*) ;;
    *)  out=$root/$out ;;
esac
jobs=${MUTANTS_OWN_JOBS:-4}
run_seconds=${MUTANTS_OWN_RUN_SECONDS:-150}
kit_models=$FLOW_HOME/platforms/asap7/verilog/stdcell

mkdir -p "$out"
report=$out/report.txt
: > "$report"

# ============================================================================
# Bench sources and runs
# ============================================================================
mapfile -t rtl_files < <(jq -r '.files[]' design.json)
mapfile -t bench_files < <(jq -r '.bench.files[]' design.json)
mapfile -t runs < <(jq -r '.bench.plusargs[]' design.json | grep -E -- "${MUTANTS_OWN_RUNS:-.}")
bench_top=$(jq -r '.bench.top' design.json)
period_ns=$(jq -r '.clocks[0].period_ns' design.json)

if [ ${#rtl_files[@]} -eq 0 ] || [ ${#runs[@]} -eq 0 ]; then
    echo "FAIL mutants-own: design.json names no RTL or no bench run"
    exit 1
fi

# Kit cells that the RTL instantiates, from the kit's own models
cells=$out/cells.v
for file in asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v; do
    awk -v vt=L -f tests/scan/cell_models.awk "$kit_models/$file" || exit 1
done | awk '/^module (AO22x2|BUFx4|INVx1)_ASAP7_75t_L /, /^endmodule/' > "$cells"
if [ "$(grep -c '^module ' "$cells")" -ne 3 ]; then
    echo "FAIL mutants-own: the kit cell models in $cells are incomplete"
    exit 1
fi

# The bench's own class becomes one C++ file of about 30 MB, which takes the
# compiler over half an hour with optimization; it is built unoptimized, as
# the sign-off builds it, and the runs lose a few seconds.
slow_down() {
    local folder=$1
    local class
    for class in $(sed -n 's/^  \(Vbench___024root__[0-9]*\) \\$/\1/p' "$folder/Vbench_classes.mk"); do
        if [ "$(stat -c %s "$folder/$class.cpp")" -gt 8000000 ]; then
            sed -i "/^  $class \\\\$/d" "$folder/Vbench_classes.mk"
            echo "VM_CLASSES_SLOW += $class" >> "$folder/Vbench_classes.mk"
        fi
    done
}

# ============================================================================
# One case
# ============================================================================
# Prints "NAME  caught  RUNS", "NAME  survived" or "NAME  error  WHY"
judge_case() {
    local case=$1
    local name work source run log failed status

    if [ "$case" = none ]; then
        name=none
    else
        name=$(basename "$case" .patch)
    fi
    work=$out/$name
    source=$work/source
    rm -rf "$work"
    mkdir -p "$source" "$work/logs"
    cp -r rtl tb "$source/"

    # Mutation
    if [ "$case" != none ]; then
        if ! patch -s -p1 -d "$source" < "$case" > "$work/patch.log" 2>&1; then
            echo "$name  error  the patch does not apply (see $work/patch.log)"
            return
        fi
        if diff -rq rtl "$source/rtl" > /dev/null; then
            echo "$name  error  the patch changes nothing"
            return
        fi
    fi

    # The sign-off mutates the RTL as read without its assertions, so only the
    # bench judges; the scratch copy drops them too
    find "$source/rtl" -name '*.sv' -exec sed -i '/^ *[A-Za-z0-9_]* *: *assert property/d' {} +
    if grep -rq 'assert property' "$source/rtl"; then
        echo "$name  error  an assertion is left in the scratch RTL"
        return
    fi

    # Build, split into groups and at -O1 as the sign-off builds its bench
    if ! (cd "$source" && verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
            -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
            --x-initial unique --x-assign unique --output-groups "$jobs" --output-split-cfuncs 1000 \
            --Mdir "$work/obj" --prefix Vbench -o bench --top-module "$bench_top" \
            -Itb -Irtl/common -Irtl/stop -Irtl/top \
            "$cells" tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeregfile_128x64.sv \
            "${rtl_files[@]}" "${bench_files[@]}" \
          && slow_down "$work/obj" \
          && make -s -C "$work/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=) \
          > "$work/logs/build.log" 2>&1; then
        echo "$name  error  the bench does not build (see $work/logs/build.log)"
        return
    fi

    # Runs, named as the sign-off names them
    for run in "${runs[@]}"; do
        printf '%s\n' "$run"
    done | xargs -P "$jobs" -I{} sh -c '
        run="{}"
        label=$(echo "$run" | sed "s/^+//; s/ +/,/g")
        cd "$1/source" && timeout "$2" ../obj/bench +verilator+seed+1 +verilator+rand+reset+1 $run \
            +period_ns=$3 > "../logs/$label.log" 2>&1
        echo $? > "../logs/$label.status"
    ' _ "$work" "$run_seconds" "$period_ns"

    failed=""
    for run in "${runs[@]}"; do
        label=$(echo "$run" | sed 's/^+//; s/ +/,/g')
        log=$work/logs/$label.log
        status=$(cat "$work/logs/$label.status" 2>/dev/null || echo missing)
        if [ "$status" != 0 ] \
            || grep -qE 'BENCH FAIL|%Error|Assertion failed|\$error' "$log" \
            || [ "$(grep -v '^- ' "$log" | tail -n 1)" != "BENCH PASS" ]; then
            failed="$failed${failed:+,}$label"
        fi
    done

    if [ -n "$failed" ]; then
        echo "$name  caught  $failed"
    else
        echo "$name  survived"
    fi
}

# ============================================================================
# Cases and verdict
# ============================================================================
result=0
for case in "$@"; do
    if [ "$case" != none ] && [ ! -f "$case" ]; then
        line="$case  error  no such patch"
    else
        line=$(judge_case "$case")
    fi
    echo "$line" | tee -a "$report"

    verdict=$(echo "$line" | awk '{print $2}')
    if [ "$case" = none ] && [ "$verdict" != survived ]; then
        result=1
    elif [ "$case" != none ] && [ "$verdict" != caught ]; then
        result=1
    fi
done

if [ $result -eq 0 ]; then
    echo "mutants-own: PASS, every case as expected (none survives, each patch is caught)" | tee -a "$report"
else
    echo "mutants-own: FAIL, see $report" | tee -a "$report"
fi
exit $result
