#!/bin/bash
# Combiner unit bench, Icarus four-state.
# Usage: tb/unit/run_engine.sh [--bad]   (--bad corrupts one expected word)
set -u
cd "$(dirname "$0")/../.."

out=build/engine/unit
mkdir -p "$out"
plus=""
if [ "${1:-}" = "--bad" ]; then
    plus="+bad=1"
    echo "run_engine: reference corrupted on purpose, the bench must fail"
fi

for tool in iverilog vvp; do
    if ! command -v "$tool" > /dev/null; then
        echo "run_engine: $tool not found"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

echo "run_engine: compiling csi_combiner_tb"
if ! iverilog -g2005 -Wall -o "$out/combiner.vvp" \
        tb/unit/csi_combiner_tb.v rtl/csi_combiner.v tb/models/fakeram_256x128.v > "$out/combiner_build.log" 2>&1; then
    cat "$out/combiner_build.log"
    echo "0 passed, 1 failed"
    exit 1
fi

echo "run_engine: running csi_combiner_tb"
timeout 600 vvp -n "$out/combiner.vvp" $plus | tee "$out/combiner.log"
status=${PIPESTATUS[0]}
result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/combiner.log" | tail -1)
if [ "$status" -ne 0 ] || [ -z "$result" ]; then
    echo "run_engine: bench did not finish (status $status)"
    echo "0 passed, 1 failed"
    exit 1
fi
failed=$(echo "$result" | awk '{print $3}')
[ "$failed" -eq 0 ]
