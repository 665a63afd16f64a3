# Shimmy-CSI timing ECO on the routed database
# ECO_MODE vt swaps cells to another threshold voltage for setup and routes nothing; eco_route.tcl then sizes up the
# drivers still over the slew limit and routes again the nets that the router left in violation. ECO_MODE full repairs slew,
# capacitance, setup and hold with routed parasitics, reroutes only what changed, and hands the result to the
# finish stage.

source [file dirname [info script]]/common.tcl

set start [clock seconds]
proc elapsed {} {
    return "[expr {[clock seconds] - $::start}] s"
}

read_stage $::env(ECO_FROM)
source $::env(RC_TCL)
set_dont_use $::env(REPAIR_DONT_USE)

set block [ord::get_db_block]

# Read sign-off's parasitics when given, else those extracted from the routed database in a session of its own
set spef_dir $::env(ECO_SPEF_DIR)
if {$spef_dir ne ""} {
    foreach {corner name} {slow SS fast FF} {
        set spef $spef_dir/$name.spef
        require {[file exists $spef]} "$spef is missing"
        sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
        read_spef -corner $corner $spef
    }
    puts "eco: parasitics from $spef_dir"
} else {
    set spef $out/route.spef
    require {[file exists $spef]} "$spef is missing"
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    puts "eco: parasitics from $spef"
}

# Read the constraints after the parasitics
# The port budgets take the register nearest the mean clock arrival, which is chosen as the SDC is read.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
# Hold every pin's slew under ECO_SLEW_TARGET, below the libraries' 320 ps, since detailed routing and the later
# extraction took nets repaired to 30% under the limit up to 319.4 ps at SS (signoff-13)
set_max_transition $::env(ECO_SLEW_TARGET) [current_design]

# Count what fails at each corner
proc failing {label} {
    set count 0
    set handle [open $::out/$label.rpt w]
    foreach corner {slow fast} {
        set setup [sta::worst_slack -max -scene $corner]
        set hold [sta::worst_slack -min -scene $corner]
        puts $handle [format "%-5s setup wns %8.1f ps  hold wns %8.1f ps" $corner $setup $hold]
        incr count [expr {($setup < 0) + ($hold < 0)}]
    }
    # The SDC sets no fanout limit, and the fanout count crashes the timer in this release.
    set limits [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]]
    puts $handle "limit violations $limits"
    close $handle
    foreach {kind number} $limits {
        incr count $number
    }
    puts [exec cat $::out/$label.rpt]
    return $count
}
set before [failing before]

# Do nothing when nothing fails
if {$before == 0} {
    close [open $out/slew_drivers.txt w]
    write_stage
    puts "eco: nothing to repair, routed database passed on unchanged"
    exit
}

# Threshold-voltage swaps only, with no new routing
# A cell swapped for its twin of another threshold voltage keeps its outline and pins, so the wires stay as they
# are. The swaps are made on the database directly: through the resizer (repair_timing -sequence vt_swap and
# replace_cell) they marked the nets of each swapped cell for the global router, whose incremental update then
# dropped those nets' wires (eco-8, where the extracted load of one flop output fell from 20.9 to 5.3 fF). Each
# round swaps every cell on the failing setup paths to its SLVT twin; where hold at the fast corner falls below its
# value before the ECO, the swaps on the hold paths below it are taken back, and a round that still leaves hold
# lower, or keeps no swap, is taken back whole and ends the swaps. Drivers of pins over the slew limit follow.
if {$::env(ECO_MODE) eq "vt"} {
    proc wired_nets {} {
        set count 0
        foreach net [$::block getNets] {
            if {![$net isSpecial] && [$net getWire] ne "NULL"} {
                incr count
            }
        }
        return $count
    }
    proc slvt_twin {inst} {
        if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> base vt]} {
            return ""
        }
        set master [[ord::get_db] findMaster ${base}SL]
        # A master with no timing view crashes the timer's swap callback
        if {$master eq "NULL" || [llength [get_lib_cells -quiet */${base}SL]] == 0} {
            return ""
        }
        return $master
    }
    proc fast_hold {} {
        return [sta::worst_slack -min -scene fast]
    }
    set wired_before [wired_nets]
    set hold_floor [expr {min(0.0, [fast_hold])}]
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [$inst getMaster]
    }

    # Setup
    for {set round 1} {$round <= 20} {incr round} {
        set round_swaps {}
        foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
                -slack_max $::env(ECO_SETUP_MARGIN)] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port]} continue
                set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
                if {[regexp {^(SDF|DFF|ICG|TIE|fakeram)} [[$inst getMaster] getName]]} continue
                set twin [slvt_twin $inst]
                if {$twin eq ""} continue
                lappend round_swaps [list $inst [$inst getMaster]]
                $inst swapMaster $twin
            }
        }
        if {[llength $round_swaps] == 0} break
        # Take back first only the swaps on the fast corner's hold paths that fell below the floor: a swap speeds
        # every path through its cell, and with hold already short before the ECO (-1.5 ps at FF on route-16's
        # layout) one such path took back the whole first round and left setup at -79.9 ps
        set round_masters [dict create]
        foreach swap $round_swaps {
            lassign $swap inst master
            if {![dict exists $round_masters $inst]} {
                dict set round_masters $inst $master
            }
        }
        set kept [llength [dict keys $round_masters]]
        for {set pass 1} {$pass <= 5 && [fast_hold] < $hold_floor} {incr pass} {
            set reverted 0
            foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 -endpoint_path_count 1 \
                    -slack_max $hold_floor] {
                foreach point [get_property $path points] {
                    set pin [get_property $point pin]
                    if {[get_property $pin is_port]} continue
                    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
                    if {[dict exists $round_masters $inst] && [$inst getMaster] ne [dict get $round_masters $inst]} {
                        $inst swapMaster [dict get $round_masters $inst]
                        incr reverted
                    }
                }
            }
            incr kept -$reverted
            puts [format "eco: setup round %d, %d swaps on hold paths below %.1f ps at FF taken back, hold %.1f ps" \
                $round $reverted $hold_floor [fast_hold]]
            if {$reverted == 0} break
        }
        if {[fast_hold] < $hold_floor || $kept == 0} {
            foreach swap $round_swaps {
                lassign $swap inst master
                $inst swapMaster $master
            }
            puts "eco: setup round $round taken back, hold at FF would fall below [format %.1f $hold_floor] ps"
            break
        }
        puts [format "eco: setup round %d, %d cells swapped, slow setup %.1f ps" $round $kept \
            [sta::worst_slack -max -scene slow]]
    }

    # Single swaps: the rounds keep or take back the swaps of a hold path together, so a setup path whose cells
    # include one that costs too much hold keeps none of them. On clock-vt's database of signoff-20 the swap of the
    # hold buffer at the chest_valid input took hold at FF below the floor, the input buffer after it was taken
    # back with it, and u_ingest.chest_ready_reg/D stayed at -0.9 ps at SS. Each cell on a setup path still below
    # the margin is now swapped alone, and kept when the setup slack at its output rises and the hold slack there
    # stays at or above the hold margin (ECO_HOLD_MARGIN) at every corner, with the worst hold at FF not below the
    # floor.
    set tried [dict create]
    set single 0
    for {set pass 1} {$pass <= 3} {incr pass} {
        set kept_here 0
        foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
                -slack_max $::env(ECO_SETUP_MARGIN)] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
                set name [get_full_name $pin]
                set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
                if {[dict exists $tried $name]} continue
                dict set tried $name 1
                if {[regexp {^(SDF|DFF|ICG|TIE|fakeram)} [[$inst getMaster] getName]]} continue
                set twin [slvt_twin $inst]
                if {$twin eq ""} continue
                set setup_before [get_property [get_pins $name] slack_max]
                set master [$inst getMaster]
                $inst swapMaster $twin
                set setup_after [get_property [get_pins $name] slack_max]
                set hold_after [get_property [get_pins $name] slack_min]
                if {$setup_after > $setup_before && $hold_after >= $::env(ECO_HOLD_MARGIN) && [fast_hold] >= $hold_floor} {
                    incr single
                    incr kept_here
                    puts [format "eco: single swap %s, setup there %.1f to %.1f ps, hold there %.1f ps" \
                        [$inst getName] $setup_before $setup_after $hold_after]
                } else {
                    $inst swapMaster $master
                }
            }
        }
        if {$kept_here == 0} break
    }
    puts [format "eco: %d single swaps kept, slow setup %.1f ps, fast hold %.1f ps" $single \
        [sta::worst_slack -max -scene slow] [fast_hold]]

    # Slew
    proc slew_pins {} {
        sta::redirect_string_begin
        report_check_types -max_slew -violators -no_line_splits
        set text [sta::redirect_string_end]
        set pins {}
        foreach line [split $text \n] {
            if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
                lappend pins $pin
            }
        }
        return $pins
    }
    for {set round 1} {$round <= 3} {incr round} {
        set pins [slew_pins]
        set round_swaps {}
        foreach name $pins {
            set pin [get_pins -quiet $name]
            if {$pin eq ""} continue
            foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
                set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
                set twin [slvt_twin $inst]
                if {$twin ne ""} {
                    lappend round_swaps [list $inst [$inst getMaster]]
                    $inst swapMaster $twin
                }
            }
        }
        puts "eco: slew round $round, [llength $pins] pins over the limit, [llength $round_swaps] drivers swapped"
        if {[llength $round_swaps] == 0} break
    }

    # List the drivers still over the limit for the routing ECO, which sizes them up
    set drivers {}
    foreach name [slew_pins] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            lappend drivers [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getName]
        }
    }
    set handle [open $out/slew_drivers.txt w]
    puts -nonewline $handle [join [lsort -unique $drivers] \n]
    close $handle
    puts "eco: [llength [lsort -unique $drivers]] drivers left over the slew limit"

    # Check the swaps: same cells, same outlines, every wire kept
    set swapped 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        require {[dict exists $masters $name]} "$name was added by the swap round"
        set old [dict get $masters $name]
        set new [$inst getMaster]
        if {$old ne $new} {
            require {[$old getWidth] == [$new getWidth] && [$old getHeight] == [$new getHeight]} \
                "$name changed outline from [$old getName] to [$new getName]"
            puts "eco: $name [$old getName] -> [$new getName]"
            incr swapped
        }
    }
    require {[llength [$block getInsts]] == [dict size $masters]} "the swap round removed cells"
    set wired_after [wired_nets]
    require {$wired_after == $wired_before} "nets with wires went from $wired_before to $wired_after"
    failing after
    file copy -force build/flow/route/route.rpt $out/route.rpt
    write_stage
    puts "eco: $swapped cells swapped to SLVT, $wired_after nets keep their wires, no net routed again ([elapsed])"
    exit
}

# Record each cell and net as routed
set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc pins_of {net} {
    set names {}
    foreach iterm [$net getITerms] {
        lappend names [$iterm getName]
    }
    foreach bterm [$net getBTerms] {
        lappend names [$bterm getName]
    }
    return [lsort $names]
}
set routed [dict create]
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        dict set routed [$net getName] [pins_of $net]
    }
}

# Repair with the routed parasitics
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock $::env(CLOCK_TREE_LAYERS)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M3 $::env(ROUTE_ADJUSTMENT_LOW)
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT_HIGH)
remove_fillers
global_route -start_incremental
repair_design
# With routed parasitics the hold margin need only cover the gap to sign-off's extraction (1.3 ps at FF on
# finish-6), not the 20 ps that the tree stage keeps for routing; each buffer here is a net to route again.
repair_setup_then_hold 100 $::env(ECO_HOLD_MARGIN)
puts "eco: repair done ([elapsed])"

# Legalize only new and resized cells
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
set illegal [catch {check_placement -verbose -report_file_name $out/check_placement.rpt} message]
require {!$illegal} "check_placement: $message"

# Rip up every net whose pins changed or moved
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name] || [dict get $placed $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getWire] ne "NULL" && ![$net isSpecial]} {
                odb::dbWire_destroy [$net getWire]
                incr changed
            }
        }
    }
}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && (![dict exists $routed [$net getName]] || [dict get $routed [$net getName]] ne [pins_of $net])} {
        odb::dbWire_destroy $wire
        incr changed
    }
}
puts "eco: $changed nets to route again"

# Route the changes
# The router can stop with DRT-1231 on a pin near the changes that has lost its access point, on a net that was
# not touched (lanes[2].u_lane/u_real_tree.staged[45]_reg/D, 20 minutes into the first ECO route of the clean
# rebuild). The wires of each such pin's net are then destroyed as well, the net is given new guides, and the
# route is run again, at most four times.
global_route -end_incremental -congestion_report_file $out/congestion.rpt -allow_congestion
set attempt 0
while {[catch {tee -variable route_log [list detailed_route -output_drc $out/drc.rpt -verbose 1]} message]} {
    incr attempt
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    require {$attempt <= 4 && [llength $pins] > 0} "detailed route stopped: $message"
    global_route -start_incremental
    foreach {match pin} $pins {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        require {$inst ne "NULL"} "no instance for the pin $pin"
        set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "eco: $pin has no access point, [$net getName] ripped up (attempt $attempt)"
    }
    global_route -end_incremental -congestion_report_file $out/congestion_$attempt.rpt -allow_congestion
}
set violations [drt::detailed_route_num_drvs]
puts "eco: detailed route done with $violations violations ([elapsed])"

# Fill the rows and connect the supplies
filler_placement $::env(FILL_CELLS)
set illegal [catch {check_placement -verbose -report_file_name $out/check_placement.rpt} message]
require {!$illegal} "check_placement after fill: $message"
global_connect

# Keep a dirty route, as the route stage does, for the finish stage and sign-off to judge
set handle [open $out/route.rpt w]
puts $handle "router_violations $violations"
close $handle
write_stage
if {$violations > 0} {
    puts "eco: WARNING $violations routing violations left after the ECO (see $out/drc.rpt)"
}
puts "eco: done ([elapsed])"
