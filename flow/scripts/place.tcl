# Shimmy-CSI placement

source [file dirname [info script]]/common.tcl

set start [clock seconds]
proc elapsed {} {
    return "[expr {[clock seconds] - $::start}] s"
}

read_stage pdn
read_sdc $::env(SDC_FUNC)
source $::env(RC_TCL)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Spread the cells, then place the pins against them
global_placement -skip_io -density $::env(PLACE_DENSITY)
place_ports
# The pins are the integration contract: they must stand where the released abstract has them. The abstract is not a
# stamped input of this stage, since a renewed abstract with the same pins does not change the placement.
check_released_pins $::env(RELEASED_ABSTRACT)
puts "place: initial placement done ([elapsed])"

# Hold the placer to a low density in the channels between store columns
# Each channel carries every pin of the eight memories beside it on M2 to M4, and the hold buffers that their inputs
# need (the memory view asks 50 ps at every input), so it is kept for their own interface cells. Without the limit the
# placer filled a third of the east channel with lanes[0] logic, and the clock leaves there ran 35 to 45 ps late after
# routing. The blockage is soft, so legalization and repair may still place cells in it.
# It is made here, after the pins, and not in the floorplan: the pin placer places the pins against the first spread,
# and with the blockage in the floorplan that spread changed and 548 of the 577 signal pins moved, which the released
# abstract does not allow; the port fences on the east edge then grew from two bands to four and packed the cells
# beside them to full density, where detailed routing stalled near 1,400 violations.
set store_columns {}
foreach inst [memory_instances] {
    if {![string match u_snapshot_store.* [$inst getName]]} continue
    set box [$inst getBBox]
    dict set store_columns [$box xMin] [list [$box xMax] \
        [expr {[dict exists $store_columns [$box xMin]] ? min([$box yMin], [lindex [dict get $store_columns [$box xMin]] 1]) : [$box yMin]}] \
        [expr {[dict exists $store_columns [$box xMin]] ? max([$box yMax], [lindex [dict get $store_columns [$box xMin]] 2]) : [$box yMax]}]]
}
set column_edges [lsort -integer [dict keys $store_columns]]
set channels 0
foreach left [lrange $column_edges 0 end-1] right [lrange $column_edges 1 end] {
    lassign [dict get $store_columns $left] left_end left_bottom left_top
    set gap [expr {$right - $left_end}]
    if {abs($gap - $::env(CHANNEL_WIDTH) * $dbu) > $dbu} continue
    lassign [dict get $store_columns $right] right_end right_bottom right_top
    set blockage [odb::dbBlockage_create $block $left_end [expr {min($left_bottom, $right_bottom)}] $right [expr {max($left_top, $right_top)}]]
    $blockage setSoft
    $blockage setMaxDensity $::env(CHANNEL_DENSITY)
    incr channels
    puts [format "place: store channel %.1f to %.1f um held to %s%% placement density" \
        [expr {double($left_end) / $dbu}] [expr {double($right) / $dbu}] $::env(CHANNEL_DENSITY)]
}
require {$channels == 2} "found $channels channels between store columns, expected 2"

# Flops reached from a port through at most a few cells, with the cells between them in ::cone
set cone {}
proc flops_behind {net direction depth} {
    set found {}
    if {$depth == 0} {
        return $found
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set sequential [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
        if {$direction eq "in" && [$iterm isInputSignal]} {
            if {$sequential} {
                lappend found $inst
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set below [flops_behind [$output getNet] $direction [expr {$depth - 1}]]
                    if {[llength $below] > 0} {
                        lappend ::cone $inst
                    }
                    lappend found {*}$below
                }
            }
        } elseif {$direction eq "out" && [$iterm isOutputSignal]} {
            if {$sequential} {
                lappend found $inst
                continue
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    set below [flops_behind [$input getNet] $direction [expr {$depth - 1}]]
                    if {[llength $below] > 0} {
                        lappend ::cone $inst
                    }
                    lappend found {*}$below
                }
            }
        }
    }
    return $found
}

# Find the clock port behind a clock pin, through gates and buffers
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Order flops along vertical strips, alternately up and down
proc serpentine {flops strip} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set column [expr {int($x / $strip)}]
        set height [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $height [$inst getName] $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
        lappend ordered [lindex $entry 3]
    }
    return $ordered
}

# Sort the scan flops by clock domain
set domains [dict create clk {} hclk {}]
set unclocked 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {[dict exists $domains $root]} {
        dict lappend domains $root $inst
    } else {
        incr unclocked
    }
}
require {$unclocked == 0} "$unclocked scan flops reach neither clk nor hclk"

# Split the domains into chains of equal length
set strip [expr {int(20 * $dbu)}]
set chains {}
set clk_flops [serpentine [dict get $domains clk] $strip]
set clk_count $::env(SCAN_CHAINS_CLK)
set total [llength $clk_flops]
for {set i 0} {$i < $clk_count} {incr i} {
    set first [expr {$i * $total / $clk_count}]
    set last [expr {($i + 1) * $total / $clk_count - 1}]
    lappend chains [list clk [lrange $clk_flops $first $last]]
}
lappend chains [list hclk [serpentine [dict get $domains hclk] $strip]]

# Remove a tie cell left with no load
proc drop_unloaded_tie {net} {
    if {[llength [$net getBTerms]] > 0} return
    set loads 0
    set ties {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend ties [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0} {
        foreach tie $ties {
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $net
    }
}

# Stitch each chain: scan_in, SI through QN, scan_out
# SDFHx1 has only QN, so the state shifted into flop j is inverted j times from scan_in.
set handle [open $out/scan_chains.txt w]
set index 0
foreach chain $chains {
    lassign $chain clock flops
    set in_bterm [$block findBTerm "scan_in\[$index\]"]
    set out_bterm [$block findBTerm "scan_out\[$index\]"]
    set previous [$in_bterm getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$index\]"]
        $in_bterm connect $previous
    }
    puts $handle "chain $index clock $clock length [llength $flops] scan_in scan_in\[$index\] scan_out scan_out\[$index\] scan_out_inversions [expr {[llength $flops] % 2}]"
    set position 0
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        lassign [$inst getLocation] x y
        puts $handle [format "%d %d %d %s" $index $position [expr {$position % 2}] [string map {\\ ""} [$inst getName]]]
        incr position
    }
    set tied [$out_bterm getNet]
    $out_bterm disconnect
    $out_bterm connect $previous
    if {$tied ne "NULL"} {
        drop_unloaded_tie $tied
    }
    puts "place: chain $index on $clock, [llength $flops] flops"
    incr index
}
close $handle

# Hold the chain lengths within the balance limit
set lengths {}
foreach chain [lrange $chains 0 [expr {$clk_count - 1}]] {
    lappend lengths [llength [lindex $chain 1]]
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
require {$longest - $shortest <= $longest * $::env(SCAN_BALANCE_PCT) / 100.0} "clk chains range from $shortest to $longest flops"

# Place again with the stitched chains
# The timing-driven mode repairs every net in each of its iterations, which took
# over an hour at this size, so it is left to PLACE_TIMING_DRIVEN.
if {$::env(PLACE_TIMING_DRIVEN)} {
    global_placement -timing_driven -density $::env(PLACE_DENSITY)
} else {
    global_placement -density $::env(PLACE_DENSITY)
}
puts "place: placement with chains done ([elapsed])"


# Report the constraint checks
proc report_setup_checks {file} {
    sta::redirect_file_begin $file
    check_setup -verbose
    sta::redirect_file_end
    set handle [open $file]
    set text [string trim [read $handle]]
    close $handle
    return $text
}
estimate_parasitics -placement
set problems [report_setup_checks $out/check_setup.rpt]
if {$problems ne ""} {
    puts $problems
}

if {[info exists ::env(PLACE_STOP)] && $::env(PLACE_STOP) eq "global"} {
    require {$problems eq ""} "check_setup reports problems (see $out/check_setup.rpt)"
    detailed_placement
    set illegal [catch {check_placement -verbose} message]
    require {!$illegal} "check_placement: $message"

    # Check the grid once every cell sits on a row, since a cell off its row has loose rails
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
    write_stage
    puts "place: global placement checks passed ([elapsed])"
    exit
}

# Buffer the ports, then repair slew, capacitance and fanout
# buffer_ports skips inputs under case analysis, so test_mode and scan_en get their buffers by hand.
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Drop the synthesis buffers, which ABC strings into serial chains of up to ten stages, and buffer again by placement
set synth_buffers [llength [get_cells -quiet -filter "ref_name =~ BUFx*" *]]
remove_buffers
puts "place: $synth_buffers synthesis buffers removed ([elapsed])"

# Give every load of a constant a tie cell of its own beside it
# With the synthesis buffers gone, one tie cell in a lane drove 371 pins, far over the slew limit.
foreach tie [list $::env(TIELO) $::env(TIEHI)] {
    lassign $tie cell port
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    set before [llength [get_cells -quiet -filter "ref_name == $cell" *]]
    repair_tie_fanout -separation 0.5 $library/$cell/$port
    set after [llength [get_cells -quiet -filter "ref_name == $cell" *]]
    puts "place: $cell, $before tie cells before, $after after"
}
buffer_ports -inputs -outputs
foreach port {test_mode scan_en} {
    set net [[$block findBTerm $port] getNet]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] -buffer_name ${port}_buffer
}

# Give each edge output its own copy of a gate that it shares with the core
# Such a gate is placed among its core loads: chest_ready's inverter stood 186 um east of its register and its pin,
# both at the west edge, and the port missed setup by 44 ps after placement.
set split_gates 0
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "OUTPUT" || ![regexp {^(chest_|wt_|rpt_)} $name] || [$bterm getNet] eq "NULL"} continue
    set output [net_driver [$bterm getNet]]
    if {$output eq ""} continue
    set buffer [$output getInst]
    set input [$buffer findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
    set shared [$input getNet]
    set driver [net_driver $shared]
    if {$driver eq "" || [llength [$shared getITerms]] <= 2} continue
    set gate [$driver getInst]
    if {[regexp {^(SDF|DFF|TIE)} [[$gate getMaster] getName]]} continue
    set copy [odb::dbInst_create $block [$gate getMaster] port_gate_$split_gates]
    $copy setLocation {*}[$buffer getLocation]
    $copy setPlacementStatus PLACED
    foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
    }
    set net [odb::dbNet_create $block port_gate_net_$split_gates]
    [$copy findITerm [[$driver getMTerm] getName]] connect $net
    $input disconnect
    $input connect $net
    puts "place: $name has its own [[$gate getMaster] getName] in place of [$gate getName]"
    incr split_gates
}
global_connect

# Fence the port registers beside their pins
# The first register behind each west or east pin, and the gates between them, move into a fence along that edge,
# one for each band of PORT_BAND um of pins and PORT_DEPTH um deep, so that they stay within the reach target
# instead of following their loads across the store columns, and paths from the core to them take a whole cycle.
# With the register alone fenced, chest_ready's AND5 stayed with its core inputs and drove 34 fF of wire to the
# register (-74.4 ps after placement). Each band deepens until its cells fill at most half of it. The fences are
# made after global placement, which diverged with them (overflow 0.25), so the legalizer moves the registers in and
# keeps them there through every later stage. They are found once the synthesis buffers are gone, which put chest_ready's
# register more than four cells from its pin.
set core [$block getCoreArea]
set band [expr {round($::env(PORT_BAND) * $dbu)}]
set bands [dict create]
set band_of [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match rpt_* $name]} {
        set edge east
        set direction [expr {$name eq "rpt_ready" ? "in" : "out"}]
    } elseif {[string match chest_* $name] || [string match wt_* $name]} {
        set edge west
        set direction [expr {$name in {chest_ready wt_ready} ? "out" : "in"}]
    } else {
        continue
    }
    if {[$bterm getNet] eq "NULL"} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set index [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $band}]
    set ::cone {}
    foreach inst [concat [flops_behind [$bterm getNet] $direction 4] $::cone] {
        if {![dict exists $band_of $inst] && ![regexp {^(ICG|TIE)} [[$inst getMaster] getName]]} {
            dict set band_of $inst 1
            dict lappend bands [list $edge $index] $inst
        }
    }
}
set fenced 0
foreach key [lsort [dict keys $bands]] {
    lassign $key edge index
    # Sort by instance name: the handles are pointer strings, whose order changes from run to run
    set members [lmap entry [lsort -unique -index 0 [lmap inst [dict get $bands $key] {list [$inst getName] $inst}]] {lindex $entry 1}]
    set area 0.0
    foreach inst $members {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set depth [expr {max(round($::env(PORT_DEPTH) * $dbu), round(2 * $area / $band))}]
    set bottom [expr {[$core yMin] + $index * $band}]
    set top [expr {min([$core yMax], $bottom + $band)}]
    if {$edge eq "west"} {
        set left [$core xMin]
        set right [expr {$left + $depth}]
    } else {
        set right [$core xMax]
        set left [expr {$right - $depth}]
    }
    foreach macro [memory_instances] {
        set mbox [$macro getBBox]
        require {[$mbox xMin] >= $right || [$mbox xMax] <= $left || [$mbox yMin] >= $top || [$mbox yMax] <= $bottom} \
            "the $edge port fence of band $index overlaps [$macro getName]"
    }
    set region [odb::dbRegion_create $block port_${edge}_$index]
    odb::dbBox_create $region $left $bottom $right $top
    set group [odb::dbGroup_create $region port_${edge}_$index]
    set row 0
    foreach inst $members {
        $group addInst $inst
        set y [expr {$bottom + ($row % (($top - $bottom) / [[$inst getMaster] getHeight])) * [[$inst getMaster] getHeight]}]
        $inst setLocation [expr {$edge eq "west" ? $left : $right - [[$inst getMaster] getWidth]}] $y
        incr row
    }
    incr fenced [llength $members]
}
puts "place: $fenced port registers and their gates fenced in [dict size $bands] bands ([elapsed])"

# Free the test ports while repairing, so that their nets to every scan flop and clock gate get a buffer tree
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
set_max_fanout $::env(MAX_FANOUT) [current_design]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
puts "place: repair_design done ([elapsed])"
detailed_placement
estimate_parasitics -placement

# Repair setup at the slow corner, as hold waits for the clock tree
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
puts "place: repair_timing done ([elapsed])"

# Legalize
detailed_placement
sta::redirect_file_begin $out/electrical.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
set illegal [catch {check_placement -verbose -report_file_name $out/check_placement.rpt} message]
require {!$illegal} "check_placement: $message"
estimate_parasitics -placement
set problems [report_setup_checks $out/check_setup.rpt]
write_stage

# Report timing, area and reach to the pins
sta::redirect_file_begin $out/timing.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
sta::redirect_file_end
sta::redirect_file_begin $out/paths.rpt
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout}
sta::redirect_file_end
sta::redirect_file_begin $out/area.rpt
report_design_area
report_cell_usage
sta::redirect_file_end
puts [exec cat $out/timing.rpt]
puts [exec head -3 $out/area.rpt]

# Distance from each port to its first or last flops
proc reach {patterns direction} {
    set worst {}
    foreach bterm [$::block getBTerms] {
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                set matched 1
            }
        }
        if {!$matched || [$bterm getNet] eq "NULL"} continue
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set px [expr {([$box xMin] + [$box xMax]) / 2}]
        set py [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach inst [lsort -unique [flops_behind [$bterm getNet] $direction 4]] {
            lassign [$inst getLocation] x y
            set distance [expr {(abs($x - $px) + abs($y - $py)) / double($::dbu)}]
            set key [$inst getName]
            if {![dict exists $worst $key] || [dict get $worst $key] < $distance} {
                dict set worst $key $distance
            }
        }
    }
    return $worst
}
set handle [open $out/pin_reach.rpt w]
foreach {label ports direction limit} [list chest_in {chest_valid chest_data* chest_tag*} in $::env(CHECK_INPUT_REACH) \
        wt_in {wt_valid wt_data* wt_last} in $::env(CHECK_INPUT_REACH) \
        rpt_out {rpt_valid rpt_data* rpt_last} out $::env(CHECK_OUTPUT_REACH)] {
    set distances [dict values [reach $ports $direction]]
    set far 0
    foreach distance $distances {
        if {$distance > $limit} {
            incr far
        }
    }
    set line [format "%-9s flops %4d  max %6.1f um  mean %6.1f um  beyond %s um: %d" $label [llength $distances] \
        [tcl::mathfunc::max 0 {*}$distances] [expr {[llength $distances] ? [tcl::mathop::+ {*}$distances] / [llength $distances] : 0}] $limit $far]
    puts $handle $line
    puts "place: $line"
}
close $handle
puts "place: done ([elapsed])"
