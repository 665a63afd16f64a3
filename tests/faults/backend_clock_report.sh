#!/bin/bash
# Clock report on a layout with one memory left on the clock root

set -u
work=build/backend/faults/clock_report
database=build/flow/final/shimmy_csi.odb
spef=build/flow/final/shimmy_csi.spef
mkdir -p $work
for file in $database $spef; do
    [ -s $file ] || { echo "backend_clock_report: $file is missing"; exit 1; }
done

# Move the first memory's clock pin from its leaf to the clock port's net
cat > $work/unbalance.tcl <<'TCL'
read_db build/flow/final/shimmy_csi.odb
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(MACRO)} {
        set pin [$inst findITerm clk]
        $pin disconnect
        $pin connect [[$block findBTerm clk] getNet]
        puts "backend_clock_report: [$inst getName] clocked from the root"
        break
    }
}
write_db build/backend/faults/clock_report/unbalanced.odb
TCL
make --no-print-directory fault-shell COMMAND="openroad -no_init -exit $work/unbalance.tcl" \
    > $work/unbalance.log 2>&1 || { tail -5 $work/unbalance.log; echo "backend_clock_report: no unbalanced database"; exit 1; }
grep "^backend_clock_report:" $work/unbalance.log

# Report the clocks of the unbalanced layout
exec make --no-print-directory fault-shell \
    COMMAND="env STAGE_DIR=$work DB=$work/unbalanced.odb SPEF=$spef openroad -no_init -exit flow/checks/clock_report.tcl"
