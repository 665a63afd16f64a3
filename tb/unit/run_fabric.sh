#!/usr/bin/env bash
# Fabric unit tests

set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=$ROOT/build/fabric
SEEDS=${SEEDS:-"1 2 3 4"}
mkdir -p "$BUILD"

RTL_FILES="csi_sync.v csi_reset_sync.v csi_clock_gate.v csi_ahb_slave.v csi_cdc_bridge.v csi_regfile.v"
BENCH=$ROOT/tb/unit/csi_fabric_tb.sv
ICG_MODEL=$ROOT/tb/models/ICGx1_ASAP7_75t_R.v

passed=0
failed=0

pass() {
    passed=$((passed + 1))
    echo "PASS  $1"
}

fail() {
    failed=$((failed + 1))
    echo "FAIL  $1"
}

# Add the bench totals from one log; a log without totals counts as a failure
count_log() {
    local log=$1 name=$2 line
    line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
    if [ -z "$line" ]; then
        fail "$name: no result line"
        return 1
    fi
    set -- $line
    passed=$((passed + $1))
    failed=$((failed + $3))
    echo "      $name: $line"
    [ "$3" -eq 0 ]
}

# Check the tools
for tool in iverilog vvp verilator; do
    if ! command -v $tool > /dev/null; then
        fail "tool $tool not found"
    fi
done
if [ $failed -ne 0 ]; then
    echo "$passed passed, $failed failed"
    exit 1
fi

# Lint each module
echo "== lint"
for file in $RTL_FILES; do
    module=${file%.v}

    # Waive the latch of the kit cell model that the clock gate pulls in
    waive=""
    if [ "$module" = csi_clock_gate ]; then
        waive="-Wno-LATCH"
    fi

    if verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-DECLFILENAME $waive \
        -y "$ROOT/rtl" -y "$ROOT/tb/models" --top-module "$module" "$ROOT/rtl/$file" \
        > "$BUILD/lint_$module.log" 2>&1; then
        pass "lint $module"
    else
        fail "lint $module"
        cat "$BUILD/lint_$module.log"
    fi
done

# Compile the bench for one RTL folder
compile_icarus() {
    local rtl=$1 out=$2 files=""
    for file in $RTL_FILES; do
        files="$files $rtl/$file"
    done
    iverilog -g2012 -o "$out" -s csi_fabric_tb "$BENCH" $files "$ICG_MODEL"
}

# Run the bench with Icarus
echo "== icarus"
if compile_icarus "$ROOT/rtl" "$BUILD/fabric.vvp" > "$BUILD/icarus_compile.log" 2>&1; then
    for seed in $SEEDS; do
        echo "   seed $seed"
        (cd "$BUILD" && timeout 600 vvp -n fabric.vvp +seed=$seed) > "$BUILD/icarus_seed$seed.log" 2>&1
        grep -E '^FAIL|wait states|OKAY,|after the release' "$BUILD/icarus_seed$seed.log"
        count_log "$BUILD/icarus_seed$seed.log" "icarus seed $seed"
    done
else
    fail "icarus compile"
    cat "$BUILD/icarus_compile.log"
fi

# Run the bench with Verilator, every register starting from a random value
echo "== verilator"
files=""
for file in $RTL_FILES; do
    files="$files $ROOT/rtl/$file"
done
if timeout 900 verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique --top-module csi_fabric_tb \
    -Mdir "$BUILD/vlt" -o fabric_vlt "$BENCH" $files "$ICG_MODEL" > "$BUILD/verilator_compile.log" 2>&1; then
    for seed in $SEEDS; do
        echo "   seed $seed"
        (cd "$BUILD" && timeout 600 ./vlt/fabric_vlt +seed=$seed +verilator+rand+reset+2 +verilator+seed+$seed) \
            > "$BUILD/verilator_seed$seed.log" 2>&1
        grep -E '^FAIL|wait states:' "$BUILD/verilator_seed$seed.log"
        count_log "$BUILD/verilator_seed$seed.log" "verilator seed $seed"
    done
else
    fail "verilator compile"
    tail -20 "$BUILD/verilator_compile.log"
fi

# Each mutant breaks one rule; the bench must fail on every one of them
echo "== mutants"
mutant() {
    local name=$1 file=$2 from=$3 to=$4 dir=$BUILD/mutants/$1
    rm -rf "$dir"
    mkdir -p "$dir"
    for each in $RTL_FILES; do
        cp "$ROOT/rtl/$each" "$dir/"
    done
    sed -i "s#$from#$to#" "$dir/$file"
    if cmp -s "$ROOT/rtl/$file" "$dir/$file"; then
        fail "mutant $name did not apply"
        return
    fi
    if ! compile_icarus "$dir" "$dir/fabric.vvp" > "$dir/compile.log" 2>&1; then
        fail "mutant $name does not compile"
        cat "$dir/compile.log"
        return
    fi
    (cd "$dir" && timeout 600 vvp -n fabric.vvp +seed=1) > "$dir/run.log" 2>&1
    local line
    line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$dir/run.log" | tail -1)
    if [ -n "$line" ] && [ "$(echo "$line" | cut -d' ' -f3)" -gt 0 ]; then
        pass "mutant $name caught ($line)"
    else
        fail "mutant $name not caught (${line:-no result line})"
    fi
}

mutant irq_clear_wins csi_regfile.v \
    "else if (rpt_done)$" "else if (rpt_done \& ~(write_hit \& (index == REG_IRQ) \& wdata[0]))"
mutant cfg_k0_33 csi_regfile.v "(new_k0 <= 6'd32)" "(new_k0 <= 6'd33)"
mutant no_debug_cancel csi_cdc_bridge.v "assign rf_cancel = core_busy \& ~core_req;" "assign rf_cancel = 1'b0;"
mutant ack_cleared_by_core_reset csi_cdc_bridge.v \
    "core_ack_q <= core_req \& (core_ack_q" "core_ack_q <= ~rst \& core_req \& (core_ack_q"
mutant no_early_phase csi_ahb_slave.v "early <= hresetn \& fabric_rst \& (early | accept);" "early <= 1'b0;"
mutant one_cycle_error csi_ahb_slave.v "ready_q <= ~bus_err;" "ready_q <= 1'b1;"
mutant synced_idle_response csi_ahb_slave.v "assign hreadyout = ~hresetn | (ready_q \& ~early);" \
    "assign hreadyout = ready_q \& ~early;"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
