#!/bin/bash
# Scan shift simulation of the final netlist

set -u
netlist=${1:?netlist}
chains=${2:?chain file}
work=${3:?work folder}
here=$(dirname "$0")
memory=tb/models/fakeram_256x128.v

fail() {
    echo "scan: FAIL $*"
    exit 1
}

# Check the inputs and tools
for tool in iverilog vvp python3; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
for file in "$netlist" "$chains" "$memory" "$here/scan_shift_tb.v"; do
    [ -s "$file" ] || fail "$file is missing or empty"
done
mkdir -p "$work"

# Read the chain lengths and check the recorded inversions
arguments=()
count=0
while read -r word index _ clock _ length _ scan_in _ scan_out _ inversions; do
    [ "$word" = chain ] || continue
    [ "$scan_in" = "scan_in[$index]" ] && [ "$scan_out" = "scan_out[$index]" ] \
        || fail "chain $index runs from $scan_in to $scan_out"
    [ "$inversions" = $((length % 2)) ] || fail "chain $index of $length flops records $inversions inversions"
    listed=$(awk -v chain="$index" '$1 == chain && NF == 4' "$chains" | wc -l)
    [ "$listed" = "$length" ] || fail "chain $index header says $length flops, $listed listed"
    echo "scan: chain $index on $clock, $length flops"
    arguments+=("+length$index=$length")
    count=$((count + 1))
done < "$chains"
[ "$count" = 8 ] || fail "$chains lists $count chains, expected 8"

# Build the cell models and compile
python3 "$here/cell_models.py" "$netlist" "$work/cells.v" || fail "no cell models"
echo "scan: compiling $netlist"
iverilog -g2005 -o "$work/scan_shift.vvp" -s scan_shift_tb \
    "$here/scan_shift_tb.v" "$netlist" "$work/cells.v" "$memory" > "$work/compile.log" 2>&1 \
    || { tail -20 "$work/compile.log"; fail "compile"; }

# Shift every chain
echo "scan: simulating"
timeout 900 vvp -n "$work/scan_shift.vvp" "${arguments[@]}" > "$work/simulate.log" 2>&1
status=$?
grep "^scan:" "$work/simulate.log"
[ $status = 0 ] || fail "vvp ended with status $status"
grep -q "^scan: PASS$" "$work/simulate.log" || fail "see $work/simulate.log"
