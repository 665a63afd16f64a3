#!/usr/bin/env bash
# Memory, ingest and packer unit benches

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/mem/unit
seeds=${SEEDS:-"1 2 3"}
passed=0
failed=0

mkdir -p "$work"
cd "$root" || exit 1

pass() {
    echo "PASS $1"
    passed=$((passed + 1))
}

miss() {
    echo "FAIL $1${2:+ ($2)}"
    failed=$((failed + 1))
}

# Check the tools first; a missing tool is a failure, never a skip
for tool in iverilog vvp verilator python3 timeout; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        miss "tool $tool" "not found"
        echo "$passed passed, $failed failed"
        exit 1
    fi
done

mem_sources="tb/unit/csi_mem_tb.v tb/models/fakeram_256x128.v rtl/csi_sram_256x128.v rtl/csi_snapshot_store.v rtl/csi_beam_buffer.v rtl/csi_coef_cube.v"
ingest_sources="tb/unit/csi_ingest_tb.v rtl/csi_ingest.v"
packer_sources="tb/unit/csi_packer_tb.v rtl/csi_packer.v"

# Lint each unit on its own
for unit in csi_sram_256x128 csi_snapshot_store csi_beam_buffer csi_coef_cube csi_ingest csi_packer; do
    echo "lint $unit"
    files="tb/models/fakeram_256x128.v rtl/$unit.v"
    [ "$unit" = csi_sram_256x128 ] || files="$files rtl/csi_sram_256x128.v"
    # shellcheck disable=SC2086
    if verilator --lint-only -Wall --top-module "$unit" $files >"$work/lint_$unit.log" 2>&1; then
        pass "lint $unit"
    else
        miss "lint $unit" "see $work/lint_$unit.log"
    fi
done

# Compile and run one bench; the last line of the log must be its PASS line
run_bench() {
    local label=$1 bench=$2 seed=$3 dir=$4
    shift 4
    local image=$dir/$label.vvp
    local log=$dir/$label.log
    if ! iverilog -g2005 -Wall -o "$image" "$@" >"$log.compile" 2>&1; then
        echo "compile error" >"$log"
        return 2
    fi
    timeout 300 vvp -n "$image" "+seed=$seed" >"$log" 2>&1
    local status=$?
    if [ $status -ne 0 ]; then
        echo "exit status $status" >>"$log"
        return 2
    fi
    if grep -q "^FAIL" "$log" || ! grep -q "^PASS $bench\$" "$log"; then
        return 1
    fi
    return 0
}

for seed in $seeds; do
    for bench in csi_mem_tb csi_ingest_tb csi_packer_tb; do
        case $bench in
            csi_mem_tb)    sources=$mem_sources ;;
            csi_ingest_tb) sources=$ingest_sources ;;
            csi_packer_tb) sources=$packer_sources ;;
        esac
        echo "run $bench seed $seed"
        # shellcheck disable=SC2086
        run_bench "${bench}_seed$seed" "$bench" "$seed" "$work" $sources
        case $? in
            0) pass "$bench seed $seed"; grep -E "checked|accepted|fields," "$work/${bench}_seed$seed.log" | sed 's/^/    /' ;;
            1) miss "$bench seed $seed" "see $work/${bench}_seed$seed.log" ;;
            *) miss "$bench seed $seed" "did not run, see $work/${bench}_seed$seed.log" ;;
        esac
    done
done

# Each mutant breaks one rule of a unit; its bench must fail on it
mutate() {
    local name=$1 bench=$2 file=$3 from=$4 to=$5
    local dir=$work/mutant_$name
    rm -rf "$dir"
    mkdir -p "$dir/rtl"
    cp rtl/*.v "$dir/rtl/" 2>/dev/null
    if ! python3 - "rtl/$file" "$dir/rtl/$file" "$from" "$to" <<'EOF'
import sys
source, target, old, new = sys.argv[1:5]
text = open(source).read()
if text.count(old) != 1:
    sys.exit(1)
open(target, "w").write(text.replace(old, new))
EOF
    then
        miss "mutant $name" "pattern not found once in rtl/$file"
        return
    fi
    local sources
    case $bench in
        csi_mem_tb)    sources=$mem_sources ;;
        csi_ingest_tb) sources=$ingest_sources ;;
        csi_packer_tb) sources=$packer_sources ;;
    esac
    sources=$(echo "$sources" | sed "s#rtl/#$dir/rtl/#g")
    echo "mutant $name against $bench"
    # shellcheck disable=SC2086
    run_bench "$bench" "$bench" 1 "$dir" $sources
    case $? in
        0) miss "mutant $name" "bench passed on a broken unit" ;;
        1) pass "mutant $name caught"; grep -m1 "^ERROR\|^FAIL" "$dir/$bench.log" | sed 's/^/    /' ;;
        *) miss "mutant $name" "did not run, see $dir/$bench.log" ;;
    esac
}

mutate sram_test_mode csi_mem_tb csi_sram_256x128.v \
    "wire macro_enable = ce & ~test_mode;" "wire macro_enable = ce;"
mutate store_latency csi_mem_tb csi_snapshot_store.v \
    "rd_valid <= |read_select;" "rd_valid <= read_live;"
mutate store_halves csi_mem_tb csi_snapshot_store.v \
    "{macro_data[2 * index + 1], macro_data[2 * index]}" "{macro_data[2 * index], macro_data[2 * index + 1]}"
mutate store_collision csi_mem_tb csi_snapshot_store.v \
    "wire read_live = rd_en & ~wr_en;" "wire read_live = rd_en;"
mutate beam_debug_drop csi_mem_tb csi_beam_buffer.v \
    "dbg_ack <= dbg_flight & dbg_req;" "dbg_ack <= dbg_flight;"
mutate beam_debug_busy csi_mem_tb csi_beam_buffer.v \
    "{sc_en, z_busy, z_busy, weight_busy}" "{sc_en, z_busy, z_busy, w_rd_en}"
mutate beam_z_zero csi_mem_tb csi_beam_buffer.v \
    "{256{z_read_live}} & {z_high_data, z_low_data}" "{z_high_data, z_low_data}"
mutate cube_write_enable csi_mem_tb csi_coef_cube.v \
    ".we        (cc_en[index] & cc_we)," ".we        (cc_we),"
mutate ingest_write_next csi_ingest_tb csi_ingest.v \
    "snap_wr_en <= chest_take;" "snap_wr_en <= chest_pin_valid;"
mutate ingest_ready_last csi_ingest_tb csi_ingest.v \
    "chest_ready <= chest_allow & ~chest_pin_last & ~chest_take_last & ~chest_after_last;" "chest_ready <= chest_allow & ~chest_take_last & ~chest_after_last;"
mutate ingest_weight_restart csi_ingest_tb csi_ingest.v \
    "else if (wt_take_last)" "else if (1'b0)"
mutate ingest_last_taken csi_ingest_tb csi_ingest.v \
    "assign last_taken = chest_take_last;" "assign last_taken = chest_pin_valid & chest_pin_tag[11];"
mutate ingest_reset_write csi_ingest_tb csi_ingest.v \
    "            wt_wr_en <= 1'b0;" "            wt_wr_en <= wt_take;"
mutate packer_end_word csi_packer_tb csi_packer.v \
    "(full & fld_end & (rest_count != 6'd0))" "(full & fld_end)"
mutate packer_mask csi_packer_tb csi_packer.v \
    "wire [63:0] field_data = fld_bits & field_mask;" "wire [63:0] field_data = fld_bits;"
mutate packer_stall csi_packer_tb csi_packer.v \
    "wire pop = rpt_valid & rpt_ready;" "wire pop = rpt_valid;"
mutate packer_align csi_packer_tb csi_packer.v \
    "wire         flush_first = fld_align & fill_live;" "wire         flush_first = 1'b0;"
mutate packer_done csi_packer_tb csi_packer.v \
    "rpt_done <= pop & rpt_last;" "rpt_done <= rpt_valid & rpt_last;"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
