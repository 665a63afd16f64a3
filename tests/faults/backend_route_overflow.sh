#!/bin/bash
# Routing stage on a grid derated until it overflows

set -u
work=build/backend/faults/route
mkdir -p $work
[ -s build/flow/cts/shimmy_csi.odb ] || { echo "backend_route_overflow: no clock tree database"; exit 1; }

# Route with 90% of every layer's tracks taken away
# Two rounds of rip-up are enough to leave overflow, and keep the run to a few minutes.
exec make --no-print-directory fault-shell ROUTE_ADJUSTMENT=0.9 ROUTE_ITERATIONS=2 \
    COMMAND="env STAGE_DIR=$work openroad -no_init -exit -threads 8 flow/scripts/route.tcl"
