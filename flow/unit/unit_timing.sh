#!/usr/bin/env bash
# Placed timing of one RTL unit on its own
# Usage: flow/unit/unit_timing.sh MODULE [OUT_DIR] [LANES]
# Ports get no outside delay, so a path from or to a port counts the whole period.
set -euo pipefail
module=$1
out=${2:-build/unit/$module}
lanes=${3:-3}
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
mkdir -p "$out"
out=$(cd "$out" && pwd)

# Take the library lists from the flow settings
eval "$(make -s --no-print-directory -f flow/unit/settings.mk print)"
export TMPDIR=/tmp TERM=${TERM:-dumb}
files=$(jq -r '.files | join(" ")' design.json)
macro_lib=$root/build/flow/tech/fakeram_256x128.lib
macro_lef=$root/build/flow/tech/fakeram_256x128.lef
test -s "$macro_lib" || make -s setup

# Synthesize the unit as the flow does
echo "unit_timing: synthesizing $module"
cat > "$out/synth.ys" <<YOSYS
$(for lib in $SLOW_LIBS $macro_lib; do echo "read_liberty -overwrite -setattr liberty_cell -lib $lib"; done)
read_slang --top $module $(if grep -q "parameter LANES" rtl/$module.v; then echo "-G LANES=$lanes"; fi) $files
hierarchy -check -top $module
synth -top $module -flatten -run :check -noabc -extra-map $ADDER_MAP
dfflibmap -liberty $DFF_LIB $(for p in $DONT_USE; do echo -n "-dont_use $p "; done)
opt -purge
setundef -zero
abc -script $ABC_SCRIPT $(for lib in $SLOW_LIBS; do echo -n "-liberty $lib "; done) $(for p in $DONT_USE; do echo -n "-dont_use $p "; done) -D 1000
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
tee -o $out/cells.rpt stat $(for lib in $SLOW_LIBS; do echo -n "-liberty $lib "; done)
write_verilog -noattr -noexpr -nohex -nodec $out/$module.v
YOSYS
yosys -q -s "$out/synth.ys" > "$out/synth.log" 2>&1
grep -m1 "Number of cells" "$out/cells.rpt" || grep -m1 "cells" "$out/cells.rpt"

# Place it and repair fanout and slew, then time it at the slow corner
echo "unit_timing: placing $module"
cat > "$out/place.tcl" <<TCL
read_lef $TECH_LEF
$(for lef in $CELL_LEFS $REPAIR_LEFS; do echo "read_lef $lef"; done)
read_lef $macro_lef
$(for lib in $SLOW_LIBS $REPAIR_SLOW_LIBS $macro_lib; do echo "read_liberty $lib"; done)
read_verilog $out/$module.v
link_design $module
foreach clock {clk hclk} period {1000 4000} {
    if {[llength [get_ports -quiet \$clock]]} {
        create_clock -name \$clock -period \$period [get_ports \$clock]
    }
}
set_clock_uncertainty -setup 30 [all_clocks]
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_max_fanout 24 [current_design]
initialize_floorplan -site asap7sc7p5t -utilization 45 -aspect_ratio 1 -core_space 2
source $TRACKS_TCL
place_pins -hor_layers M4 -ver_layers M5
global_placement -density 0.6
source $RC_TCL
estimate_parasitics -placement
set_dont_use {$DONT_USE}
remove_buffers
repair_design
detailed_placement
estimate_parasitics -placement
puts "before repair_timing"
report_worst_slack -max -digits 1
repair_timing -setup -repair_tns 100 -max_passes 50
detailed_placement
estimate_parasitics -placement
puts "after repair_timing"
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -group_path_count 3 -fields {fanout} -digits 1
TCL
openroad -no_init -exit -threads ${THREADS:-2} "$out/place.tcl" > "$out/timing.log" 2>&1 || { tail -20 "$out/timing.log"; exit 1; }
grep -E "^worst slack|^tns|repair_timing$" "$out/timing.log"
echo "unit_timing: report in $out/timing.log"
