#!/usr/bin/env bash
# Lane unit test

set -u

cd "$(dirname "$0")/../.."
out=build/lane
mkdir -p "$out"

# Take --bad-twiddle to give the reference a wrong C[3], so the run must fail
plusargs=()
while [ $# -gt 0 ]; do
    case "$1" in
        --bad-twiddle) plusargs+=("+bad_twiddle") ;;
        --seed) shift; plusargs+=("+seed=$1") ;;
        *) echo "run_lane: unknown option $1"; exit 2 ;;
    esac
    shift
done

for tool in iverilog vvp verilator timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "run_lane: FAIL, $tool not found"
        exit 1
    fi
done

# Lint, compile and simulate
rtl="rtl/csi_full_adder.v rtl/csi_counter_5_3.v rtl/csi_booth_tree.v rtl/csi_lane.v"

echo "run_lane: lint with verilator"
if ! verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNOPTFLAT --top-module csi_lane $rtl > "$out/lint.log" 2>&1; then
    cat "$out/lint.log"
    echo "run_lane: FAIL, lint"
    exit 1
fi

echo "run_lane: compile with iverilog"
if ! iverilog -g2001 -Wall -o "$out/csi_lane_tb.vvp" tb/unit/csi_lane_tb.v $rtl > "$out/compile.log" 2>&1; then
    cat "$out/compile.log"
    echo "run_lane: FAIL, compile"
    exit 1
fi
if [ -s "$out/compile.log" ]; then
    cat "$out/compile.log"
    echo "run_lane: FAIL, compile warnings"
    exit 1
fi

echo "run_lane: simulate"
timeout 600 vvp -n "$out/csi_lane_tb.vvp" "${plusargs[@]}" 2>&1 | tee "$out/sim.log"
status=${PIPESTATUS[0]}
if [ "$status" -ne 0 ]; then
    echo "run_lane: FAIL, simulator exit status $status"
    exit 1
fi

# Read the summary line
summary=$(grep -E '^lane: [0-9]+ passed, [0-9]+ failed$' "$out/sim.log" | tail -n 1)
if [ -z "$summary" ]; then
    echo "run_lane: FAIL, no summary line"
    exit 1
fi
passed=$(echo "$summary" | sed -E 's/^lane: ([0-9]+) passed.*/\1/')
failed=$(echo "$summary" | sed -E 's/.* ([0-9]+) failed$/\1/')
echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ] || [ "$passed" -eq 0 ]; then
    exit 1
fi
