# Shimmy-CSI hold touch-up on the ECO's routed database by threshold-voltage swaps
# The routing ECO puts hold buffers only ahead of the endpoints that miss hold at FF. The clock balance on the routed
# database moves clock arrivals after the hold repair at global route, and on signoff-20's database three scan-in
# pins of the combiner, fed straight from ingest flops without a cell between, missed hold at SS by up to 4.8 ps at
# the finish stage. Here each endpoint under the hold margin (ECO_HOLD_MARGIN) at SS or FF takes, from its launch
# flop on, one threshold voltage slower (SL to L to R) on the cells of its worst hold path, one at a time, each kept
# when the hold slack at the endpoint rises, the setup slack at the cell's output stays at or above the setup margin
# (ECO_SETUP_MARGIN) and the worst setup at SS stays at or above zero, or its value before where lower. A swap keeps the cell's outline and pins, so no wire
# moves, nothing is routed again and the parasitics extracted from the ECO's database stay valid.

source [file dirname [info script]]/common.tcl

set start [clock seconds]
proc elapsed {} {
    return "[expr {[clock seconds] - $::start}] s"
}

read_stage eco
source $::env(RC_TCL)
set block [ord::get_db_block]
set spef $out/eco.spef
require {[file exists $spef]} "$spef is missing"
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)

# The slower twin of a cell: SL to L to R, only to a master with a timing view at both corners
set ladder {SL L R}
proc slower_twin {inst} {
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [[$inst getMaster] getName] -> base vt]} {
        return ""
    }
    set at [expr {[lsearch $::ladder $vt] + 1}]
    if {$at >= [llength $::ladder]} {
        return ""
    }
    set name $base[lindex $::ladder $at]
    set master [[ord::get_db] findMaster $name]
    # A master with no timing view crashes the timer's swap callback
    if {$master eq "NULL" || [llength [get_lib_cells -quiet */$name]] == 0} {
        return ""
    }
    return $master
}
proc worst {kind corner} {
    return [sta::worst_slack [expr {$kind eq "setup" ? "-max" : "-min"}] -scene $corner]
}
proc figures {} {
    return [format "setup SS %.1f ps, hold SS %.1f ps, hold FF %.1f ps" [worst setup slow] [worst hold slow] \
        [worst hold fast]]
}

set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [$inst getMaster]
}
proc wired_nets {} {
    set count 0
    foreach net [$::block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            incr count
        }
    }
    return $count
}
set wired_before [wired_nets]
set handle [open $out/eco_hold.rpt w]
set line "before: [figures]"
puts "eco_hold: $line"
puts $handle $line

# Endpoints under the margin at either corner, worst first, each with its worst hold path at that corner
set setup_floor [expr {min(0.0, [worst setup slow])}]
set kept 0
set missed 0
# The paths are read by name before any swap, since a swap invalidates the timer's path objects
foreach corner {slow fast} {
    set found {}
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 -endpoint_path_count 1 \
            -slack_max $hold_margin] {
        set outputs {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
            lappend outputs [get_full_name $pin]
        }
        lappend found [list [get_full_name [get_property $path endpoint]] $outputs]
    }
    foreach entry $found {
        lassign $entry endpoint outputs
        set slack [get_property [get_pins $endpoint] slack_min]
        if {$slack >= $hold_margin} continue
        set start_slack $slack
        foreach name $outputs {
            set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]]
            if {[regexp {^(ICG|TIE|fakeram)} [[$inst getMaster] getName]]} continue
            set twin [slower_twin $inst]
            if {$twin eq ""} continue
            set master [$inst getMaster]
            $inst swapMaster $twin
            set after [get_property [get_pins $endpoint] slack_min]
            set setup_there [get_property [get_pins $name] slack_max]
            if {$after > $slack && $setup_there >= $setup_margin && [worst setup slow] >= $setup_floor} {
                incr kept
                puts $handle [format "    %s %s -> %s, hold at %s %.1f to %.1f ps, setup there %.1f ps" [$inst getName] \
                    [$master getName] [$twin getName] $endpoint $slack $after $setup_there]
                set slack $after
                if {$slack >= $hold_margin} break
            } else {
                $inst swapMaster $master
            }
        }
        set line [format "%s %s: hold %.1f to %.1f ps" $corner $endpoint $start_slack $slack]
        if {$slack < 0} {
            append line ", still short"
            incr missed
        }
        puts "eco_hold: $line"
        puts $handle $line
    }
}

# Check the swaps: same cells, same outlines, every wire kept
foreach inst [$block getInsts] {
    set name [$inst getName]
    require {[dict exists $masters $name]} "$name was added by the hold touch-up"
    set old [dict get $masters $name]
    set new [$inst getMaster]
    if {$old ne $new} {
        require {[$old getWidth] == [$new getWidth] && [$old getHeight] == [$new getHeight]} \
            "$name changed outline from [$old getName] to [$new getName]"
    }
}
require {[llength [$block getInsts]] == [dict size $masters]} "the hold touch-up removed cells"
set wired_after [wired_nets]
require {$wired_after == $wired_before} "nets with wires went from $wired_before to $wired_after"

set line "after: [figures], $kept cells swapped slower, $missed endpoints still short"
puts "eco_hold: $line"
puts $handle $line
close $handle
file copy -force build/flow/eco/route.rpt $out/route.rpt
write_stage
puts "eco_hold: done ([elapsed])"
