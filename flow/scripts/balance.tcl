# Shimmy-CSI port-register balance on globally routed clock nets

source [file dirname [info script]]/common.tcl

set start [clock seconds]
proc elapsed {} {
    return "[expr {[clock seconds] - $::start}] s"
}

read_stage cts
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Route globally as the next stage does, for the clock nets' parasitics
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock $layers
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M3 $::env(ROUTE_ADJUSTMENT_LOW)
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT_HIGH)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
global_route -congestion_iterations $::env(ROUTE_ITERATIONS) -allow_congestion
estimate_parasitics -global_routing
puts "balance: global route done ([elapsed])"

# Balance the port registers again
# On routed clock nets some leaves on the west edge ran about 60 ps later than on the placement estimates of the
# tree stage (finish-7). After each round the moved clock nets are routed by closing the incremental route, and
# estimated afresh. Hand edits leave the estimator's parasitics marked invalid, which stops a later repair in the
# same session (EST-0104), so this stage only moves clock pins and saves the database; the next stage routes and
# repairs in a session of its own.
proc reroute_estimate {} {
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    global_route -start_incremental
}
global_route -start_incremental
balance_port_registers reroute_estimate
global_route -end_incremental -allow_congestion

write_stage
puts "balance: done ([elapsed])"
