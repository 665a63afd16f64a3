# Shimmy-CSI parasitics of the routed database, for the ECO round
# Extraction drops the router's patches from the database in memory, so it runs in a session of its own and the
# ECO reads the routed database afresh.

source [file dirname [info script]]/common.tcl

read_stage $::env(EXTRACT_FROM)
source $::env(RC_TCL)

# The kit has one set of extraction rules, which serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/$::env(EXTRACT_FROM).spef
require {[file size $out/$::env(EXTRACT_FROM).spef] > 0} "no parasitics written"
puts "extract: $out/$::env(EXTRACT_FROM).spef written"
