#!/bin/bash
# Run every flow check on its bad input and expect a failure

cd "$(dirname "$0")/../.."
out=build/flow/faults
mkdir -p "$out"
misses=0

expect_fail() {
    local name=$1 pattern=$2
    shift 2
    echo "faults: $name"
    if "$@" > "$out/$name.log" 2>&1; then
        echo "faults: MISS $name passed on a bad input"
        misses=$((misses + 1))
    elif ! grep -q "$pattern" "$out/$name.log"; then
        echo "faults: MISS $name failed without '$pattern'"
        tail -5 "$out/$name.log"
        misses=$((misses + 1))
    else
        echo "faults: ok, $name failed as expected"
        grep "$pattern" "$out/$name.log" | head -3
    fi
}

# Withdrawn shape in a netlist, and a file that is missing
expect_fail withdrawn_netlist "FAIL.*fakeram7_256x256" flow/checks/withdrawn_shape tests/cases/faults/withdrawn_netlist.v
expect_fail withdrawn_missing "FAIL.*missing" flow/checks/withdrawn_shape "$out/no_such.def"

# SDC object that matches nothing
expect_fail unmatched_sdc "FAIL.*match nothing" flow/checks/log_scan tests/cases/faults/unmatched_sdc.log

# Floorplan with a rotated memory, a pin on the wrong edge and a wider die
good=${FAULT_GOOD_DB:-build/flow/ci/shimmy_csi.odb}
chains=${FAULT_GOOD_CHAINS:-build/flow/ci/scan_chains.txt}
if [ ! -s "$good" ]; then
    echo "faults: MISS bad_floorplan, $good is needed to build the fault"
    misses=$((misses + 1))
else
    DB=$good FAULT_DB=$out/bad_floorplan.odb openroad -no_init -exit tests/faults/bad_floorplan.tcl > "$out/bad_floorplan_build.log" 2>&1
    expect_fail bad_floorplan "FAIL memory orientation" make --no-print-directory check-floorplan FLOORPLAN_DB=$out/bad_floorplan.odb CHAINS=$chains
    grep -q "FAIL pin sides" build/flow/logs/check_floorplan.log || { echo "faults: MISS pin sides not flagged"; misses=$((misses + 1)); }
    grep -q "FAIL outline" build/flow/logs/check_floorplan.log || { echo "faults: MISS outline not flagged"; misses=$((misses + 1)); }
fi

# Clock report with a typical library that cannot be read
# The check stops at the library list before it reads the database, so the placed database stands in for both files.
if [ -s "$good" ]; then
    expect_fail clock_corner "FAIL: typical library" make --no-print-directory fault-shell \
        COMMAND="env STAGE_DIR=$out/clock_corner DB=$good SPEF=$good TYPICAL_LIBS=$out/no_such_TT.lib openroad -no_init -exit flow/checks/clock_report.tcl"
else
    echo "faults: MISS clock_corner, $good is needed to run the check"
    misses=$((misses + 1))
fi

# Clock-pin slew at TT on the placed database, whose clock reaches every flop and memory unbuffered
if [ -s "$good" ]; then
    expect_fail clock_slew "clock_slew: FAIL .* clock pins over 60 ps at TT" make --no-print-directory fault-shell \
        COMMAND="env STAGE_DIR=$out/clock_slew DB=$good SPEF=tests/cases/faults/no_parasitics.spef openroad -no_init -exit flow/checks/clock_slew.tcl"
else
    echo "faults: MISS clock_slew, $good is needed to run the check"
    misses=$((misses + 1))
fi

# Placement's released-pin check with one pin moved by one track
if [ -s "$good" ]; then
    expect_fail moved_pin "FAIL: 1 pins differ from the released abstract" make --no-print-directory fault-shell \
        COMMAND="env STAGE_DIR=$out/moved_pin DB=$good openroad -no_init -exit tests/faults/moved_pin.tcl"
    grep -q "pins: all .* signal pins stand where" "$out/moved_pin.log" || { echo "faults: MISS moved_pin, the unmoved abstract did not pass"; misses=$((misses + 1)); }
else
    echo "faults: MISS moved_pin, $good is needed to run the check"
    misses=$((misses + 1))
fi

# Abstract with one pin moved by one track against the committed abstract
sed '0,/RECT  0 227.28 0.084 227.304 ;/s//RECT  0 227.424 0.084 227.448 ;/' views/shimmy_csi.lef > "$out/moved_pin.lef"
expect_fail abstract_pins "abstract_pins: FAIL.*1 pins changed" python3 flow/checks/abstract_pins.py "$out/moved_pin.lef" views/shimmy_csi.lef

# Own sign-off scripts on small bad inputs
expect_fail backend_vt_share "vt_share: FAIL" tests/faults/backend_vt_share.sh
expect_fail backend_bumps "bumps: FAIL" tests/faults/backend_bumps.sh

if [ $misses -ne 0 ]; then
    echo "faults: $misses checks missed their fault"
    exit 1
fi
echo "faults: every check failed on its bad input"
