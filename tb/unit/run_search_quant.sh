#!/usr/bin/env bash
# Search list and quantizer unit runs

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/search_quant
mkdir -p "$out"
cd "$root"

passed=0
failed=0

pass() {
    echo "PASS $1"
    passed=$((passed + 1))
}

fail() {
    echo "FAIL $1"
    failed=$((failed + 1))
}

# Read "<bench>: N passed, M failed" from a log; anything else counts as a failure
bench_result() {
    local log=$1
    local name=$2
    local line
    line=$(grep -E "^$name: [0-9]+ passed, [0-9]+ failed$" "$log" | tail -1)
    if [ -z "$line" ]; then
        echo "none"
        return
    fi
    echo "$line" | sed -E 's/.*: ([0-9]+) passed, ([0-9]+) failed/\1 \2/'
}

for tool in python3 iverilog vvp; do
    if ! command -v $tool >/dev/null; then
        fail "tool $tool not found"
        echo "$passed passed, $failed failed"
        exit 1
    fi
done

# Generate vectors
echo "== vectors"
if ! python3 tb/unit/search_quant_vectors.py --out "$out/vectors" --search-cycles 20000 --cases 400; then
    fail "vector generation or coverage"
fi
python3 tb/unit/search_quant_vectors.py --out "$out/corrupt" --search-cycles 20000 --cases 400 --corrupt >/dev/null

# Compile benches
echo "== compile"
iverilog -g2005 -Wall -o "$out/search_tb.vvp" tb/unit/csi_search_tb.v rtl/csi_search.v 2>"$out/search_compile.log"
search_built=$?
iverilog -g2005 -Wall -o "$out/quant_tb.vvp" tb/unit/csi_quantizer_tb.v rtl/csi_quantizer.v rtl/csi_search.v \
    2>"$out/quant_compile.log"
quant_built=$?
grep -v -e timescale -e "inherited timescale" "$out/search_compile.log" "$out/quant_compile.log"

# Run one bench on a vector set
run_search() {
    timeout 300 vvp -n "$out/search_tb.vvp" +stim="$1/search_stim.hex" +expect="$1/search_expect.hex" \
        +cycles=20000 2>&1 | grep -v "readmemh"
}

run_quant() {
    timeout 900 vvp -n "$out/quant_tb.vvp" +vectors="$1" 2>&1 | grep -v "readmemh"
}

echo "== csi_search_tb"
if [ $search_built -ne 0 ]; then
    fail "csi_search_tb does not compile"
else
    run_search "$out/vectors" | tee "$out/search.log"
    read -r good bad <<<"$(bench_result "$out/search.log" csi_search_tb)"
    if [ "$good" = "none" ]; then
        fail "csi_search_tb gave no result"
    else
        passed=$((passed + good))
        failed=$((failed + bad))
    fi
fi

echo "== csi_quantizer_tb"
if [ $quant_built -ne 0 ]; then
    fail "csi_quantizer_tb does not compile"
else
    run_quant "$out/vectors" | tee "$out/quant.log"
    read -r good bad <<<"$(bench_result "$out/quant.log" csi_quantizer_tb)"
    if [ "$good" = "none" ]; then
        fail "csi_quantizer_tb gave no result"
    else
        passed=$((passed + good))
        failed=$((failed + bad))
    fi
fi

# Each bench must reject vectors with one flipped bit
echo "== corrupted vectors"
if [ $search_built -eq 0 ]; then
    run_search "$out/corrupt" >"$out/search_corrupt.log"
    read -r good bad <<<"$(bench_result "$out/search_corrupt.log" csi_search_tb)"
    if [ "$good" != "none" ] && [ "$bad" -gt 0 ]; then
        pass "csi_search_tb rejects a corrupted expectation"
    else
        fail "csi_search_tb accepted a corrupted expectation"
    fi
fi
if [ $quant_built -eq 0 ]; then
    run_quant "$out/corrupt" >"$out/quant_corrupt.log"
    read -r good bad <<<"$(bench_result "$out/quant_corrupt.log" csi_quantizer_tb)"
    if [ "$good" != "none" ] && [ "$bad" -gt 0 ]; then
        pass "csi_quantizer_tb rejects a corrupted expectation"
    else
        fail "csi_quantizer_tb accepted a corrupted expectation"
    fi
fi

# Synthesize and time both units when asked with --timing
if [ "${1:-}" = "--timing" ]; then
    echo "== synthesis and timing"
    export TMPDIR=/tmp
    export TERM=${TERM:-dumb}
    libs=$FLOW_HOME/platforms/asap7/lib/NLDM
    mkdir -p "$out/lib"
    for vt in LVT RVT; do
        for group in AO_${vt}_SS_nldm_211120 INVBUF_${vt}_SS_nldm_220122 OA_${vt}_SS_nldm_211120 \
                     SIMPLE_${vt}_SS_nldm_211120; do
            [ -f "$out/lib/asap7sc7p5t_$group.lib" ] ||
                gunzip -c "$libs/asap7sc7p5t_$group.lib.gz" >"$out/lib/asap7sc7p5t_$group.lib"
        done
        cp -f "$libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib" "$out/lib/"
    done

    for vt in LVT RVT; do
        liberty=""
        for group in AO_${vt}_SS_nldm_211120 INVBUF_${vt}_SS_nldm_220122 OA_${vt}_SS_nldm_211120 \
                     SIMPLE_${vt}_SS_nldm_211120 SEQ_${vt}_SS_nldm_220123; do
            liberty="$liberty $out/lib/asap7sc7p5t_$group.lib"
        done

        for unit in csi_search csi_quantizer; do
            echo "-- $unit, $vt"
            work=$out/synth_${unit}_$vt
            mkdir -p "$work"
            printf 'set_driving_cell BUFx2_ASAP7_75t_%s\nset_load 3.9\n' "${vt:0:1}" >"$work/abc.constr"
            {
                echo "read_verilog -defer rtl/$unit.v"
                echo "hierarchy -check -top $unit"
                echo "synth -top $unit -flatten -extra-map $FLOW_HOME/platforms/common/lcu_kogge_stone.v"
                echo "dfflibmap -liberty $out/lib/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
                echo -n "abc -script $FLOW_HOME/scripts/abc_speed.script -D 1000 -constr $work/abc.constr"
                for file in $liberty; do echo -n " -liberty $file"; done
                echo " -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*"
                echo "hilomap -singleton -hicell TIEHIx1_ASAP7_75t_${vt:0:1} H -locell TIELOx1_ASAP7_75t_${vt:0:1} L"
                echo "opt_clean -purge"
                echo -n "tee -o $work/stat.txt stat"
                for file in $liberty; do echo -n " -liberty $file"; done
                echo
                echo "write_verilog -noattr $work/$unit.v"
            } >"$work/synth.ys"
            if ! timeout 900 yosys -q -l "$work/yosys.log" -s "$work/synth.ys" >/dev/null; then
                fail "$unit $vt synthesis"
                continue
            fi
            cells=$(grep -E "^ +[0-9]+ +[0-9.]+ +cells$|cells$" "$work/stat.txt" | head -1 | awk '{print $1}')
            area=$(grep -i "chip area" "$work/stat.txt" | awk '{print $NF}')
            echo "$unit $vt cells $cells area $area um2"

            # Inputs come from a register and one mux level, about 150 ps after the edge
            {
                for file in $liberty; do echo "read_liberty $file"; done
                echo "read_verilog $work/$unit.v"
                echo "link_design $unit"
                echo "create_clock -name clk -period 1000 [get_ports clk]"
                echo "set_clock_uncertainty 30 [get_clocks clk]"
                echo "set_input_delay 150 -clock clk [delete_from_list [all_inputs] [get_ports clk]]"
                echo "set_output_delay 0 -clock clk [all_outputs]"
                echo "set_driving_cell -lib_cell BUFx2_ASAP7_75t_${vt:0:1} [delete_from_list [all_inputs] [get_ports clk]]"
                echo "set_load 2 [all_outputs]"
                echo "report_checks -path_delay max -group_path_count 1 -fields {fanout} -digits 1"
                echo "report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -digits 1 -format end"
                echo "report_wns -digits 1"
                echo "report_tns -digits 1"
                echo "exit"
            } >"$work/sta.tcl"
            if ! timeout 600 sta -no_splash -exit "$work/sta.tcl" >"$work/sta.log" 2>&1; then
                fail "$unit $vt timing run"
                continue
            fi
            grep -E "data arrival time|slack|^wns|^tns|Startpoint|Endpoint" "$work/sta.log" | head -8
            wns=$(grep -E "^wns" "$work/sta.log" | awk '{print $NF}')
            if [ -z "$wns" ]; then
                fail "$unit $vt timing gave no result"
            elif awk "BEGIN { exit !($wns < 0) }"; then
                fail "$unit $vt misses 1000 ps by $wns ps"
            else
                pass "$unit $vt meets 1000 ps at SS"
            fi
        done
    done
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
