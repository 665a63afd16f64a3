#!/usr/bin/env bash
# Unit and four-state benches

set -u
cd "$(dirname "$0")/.."

mode=${1:-check}
case "$mode" in
    check|show-failures) ;;
    *)
        echo "usage: tb/run_unit.sh [check|show-failures]"
        exit 2
        ;;
esac

build=build/tb/unit
mkdir -p "$build"

for tool in iverilog vvp python3 timeout; do
    if ! command -v "$tool" >/dev/null; then
        echo "FAIL: $tool not found"
        exit 1
    fi
done

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || {
    echo "FAIL: cannot read the RTL list from design.json"
    exit 1
}
models="tb/models/fakeram_256x128.v tb/models/ICGx1_ASAP7_75t_R.v"

# Compile and run one bench; returns 0 on PASS, 1 on FAIL and 2 when it could not run
run_bench() {
    local name=$1 top=$2 word=$3 sources=$4 plusargs=$5
    local log=$build/$name.log
    echo "== $name: compiling"
    if ! iverilog -g2012 -s "$top" -o "$build/$name.vvp" $sources >"$log" 2>&1; then
        cat "$log"
        echo "== $name: FAIL (compile)"
        return 2
    fi
    echo "== $name: running $plusargs"
    timeout 120 vvp -n "$build/$name.vvp" $plusargs >>"$log" 2>&1
    local status=$?
    grep -E "^(inputs|resets|writing|reading|rewriting|[0-9]+ )|$word (PASS|FAIL)|FIGURE" "$log"
    local verdict
    verdict=$(grep -E "^$word (PASS|FAIL)" "$log" | tail -n 1)
    if [ $status -ne 0 ] || [ -z "$verdict" ]; then
        echo "== $name: FAIL (vvp exit $status, no verdict)"
        return 2
    fi
    if [ "$verdict" != "$word PASS" ]; then
        echo "== $name: FAIL"
        return 1
    fi
    echo "== $name: PASS"
    return 0
}

# Run a bench on a bad input; it must run and report FAIL
expect_failure() {
    local what=$1
    shift
    run_bench "$@"
    case $? in
        1) echo "$what: failed, as it must"; return 0 ;;
        0) echo "$what: passed on a bad input"; return 1 ;;
        *) echo "$what: could not run"; return 1 ;;
    esac
}

snapshot_sources="tb/csi_snapshot_path_tb.sv rtl/csi_snapshot_store.v rtl/csi_sram_256x128.v tb/models/fakeram_256x128.v"
xcheck_sources="tb/csi_xcheck_tb.v $rtl $models"

if [ "$mode" = check ]; then
    failures=0
    run_bench snapshot_path csi_snapshot_path_tb SNAPSHOT "$snapshot_sources" "+seed=1" || failures=$((failures + 1))
    run_bench snapshot_path_seed2 csi_snapshot_path_tb SNAPSHOT "$snapshot_sources" "+seed=2" || failures=$((failures + 1))
    run_bench xcheck csi_xcheck_tb XCHECK "$xcheck_sources" "" || failures=$((failures + 1))
    if [ $failures -ne 0 ]; then
        echo "UNIT FAIL: $failures of 3 runs failed"
        exit 1
    fi
    echo "UNIT PASS"
    exit 0
fi

# Show that each check fails on its bad input
wrong=0
expect_failure "snapshot bench with the operand one edge late" \
    snapshot_late_operand csi_snapshot_path_tb SNAPSHOT "$snapshot_sources" "+seed=1 +late_operand" || wrong=$((wrong + 1))
expect_failure "four-state check with hresetn undriven" \
    xcheck_no_hresetn csi_xcheck_tb XCHECK "$xcheck_sources" "+leave_hresetn" || wrong=$((wrong + 1))
if [ $wrong -ne 0 ]; then
    echo "UNIT FAIL: $wrong checks did not fail on their bad input"
    exit 1
fi
echo "UNIT PASS: every check failed on its bad input"
exit 0
