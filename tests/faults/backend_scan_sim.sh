#!/bin/bash
# Scan shift simulation against a chain file one flop too long

set -u
work=build/backend/faults/scan
netlist=build/flow/final/shimmy_csi.v
chains=build/flow/place/scan_chains.txt
mkdir -p $work
for file in $netlist $chains; do
    [ -s $file ] || { echo "backend_scan_sim: $file is missing"; exit 1; }
done

# Claim one more flop in chain 0 by listing its first flop twice
awk '$1 == "chain" && $2 == "0" { $6 = $6 + 1; $NF = $6 % 2 }
     { print }
     $1 == "0" && $2 == "0" && NF == 4 { print }' $chains > $work/scan_chains.txt

# Shift through the chains as recorded
exec tb/scan/run_scan.sh $netlist $work/scan_chains.txt $work
