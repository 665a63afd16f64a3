# Shimmy-CSI clock balance on global-route parasitics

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

# Route globally, with the upper nets of the tree on their own layers
# The router gives the clock layer range only to clock nets that drive no register, so leaf nets keep the signal
# layers whatever CLOCK_TREE_LAYERS says.
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock $::env(CLOCK_TREE_LAYERS)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M3 $::env(ROUTE_ADJUSTMENT_LOW)
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT_HIGH)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
global_route -congestion_iterations $::env(ROUTE_ITERATIONS) -allow_congestion
estimate_parasitics -global_routing
puts "balance: global route done, tree nets on $::env(CLOCK_TREE_LAYERS) ([elapsed])"

# Collect the clock pins of clk: flops and memories
set sinks [dict create]
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    dict set sinks [sta::sta_to_db_pin $pin] 1
}
require {[dict size $sinks] > 0} "clk reaches no register clock pin"
puts "balance: [dict size $sinks] clock pins of clk"

proc is_memory {iterm} {
    return [expr {[[[$iterm getInst] getMaster] getName] eq $::env(MACRO)}]
}
proc plain_name {name} {
    return [string map {\\ ""} $name]
}

# Find the leaves: clock nets whose buffer drives clock pins of clk
# others counts the loads that are no such pin, such as buffers on a branch net.
proc balance_leaves {} {
    set leaves {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [clock_driver $net]
        if {$driver eq ""} continue
        set pins {}
        set others 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[dict exists $::sinks $iterm]} {
                lappend pins $iterm
            } else {
                incr others
            }
        }
        if {[llength $pins]} {
            lappend leaves [list $net $driver $pins $others]
        }
    }
    return $leaves
}

# Measure the arrival of every clock pin at SS, by leaf and in all
proc measure {} {
    set ::leaves {}
    set flop_times {}
    set memory_times {}
    set ::groups [dict create]
    foreach leaf [balance_leaves] {
        lassign $leaf net driver pins others
        set times {}
        set source [plain_name [clock_source $net]]
        foreach iterm $pins {
            set time [clock_arrival $iterm]
            require {$time ne ""} "[plain_name [$iterm getName]]: no clock arrival"
            lappend times $time
            if {[is_memory $iterm]} {
                lappend memory_times $time
            } else {
                lappend flop_times $time
            }
            dict lappend ::groups $source $time
        }
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        lappend ::leaves [dict create net $net driver $driver pins $pins others $others times $times source $source \
            min $low max $high mid [expr {($low + $high) / 2.0}] mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
    }
    require {[llength $::leaves] > 0} "no clock leaves of clk found"
    set counted [expr {[llength $flop_times] + [llength $memory_times]}]
    require {$counted == [dict size $::sinks]} "$counted of [dict size $::sinks] clock pins of clk lie on leaves"
    require {[llength $flop_times] > 0} "no flop clock pins of clk"
    set all [concat $flop_times $memory_times]
    set figures [dict create skew [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] \
        flop_min [tcl::mathfunc::min {*}$flop_times] flop_max [tcl::mathfunc::max {*}$flop_times] \
        flop_mean [expr {[tcl::mathop::+ {*}$flop_times] / [llength $flop_times]}] memory_min "" memory_max ""]
    if {[llength $memory_times]} {
        dict set figures memory_min [tcl::mathfunc::min {*}$memory_times]
        dict set figures memory_max [tcl::mathfunc::max {*}$memory_times]
    }
    return $figures
}

proc describe {figures} {
    set line [format "skew %.1f ps, flops %.1f to %.1f ps (mean %.1f, spread %.1f)" [dict get $figures skew] \
        [dict get $figures flop_min] [dict get $figures flop_max] [dict get $figures flop_mean] \
        [expr {[dict get $figures flop_max] - [dict get $figures flop_min]}]]
    if {[dict get $figures memory_min] ne ""} {
        append line [format ", memories %.1f to %.1f ps" [dict get $figures memory_min] [dict get $figures memory_max]]
    }
    return $line
}

# Write each leaf's mean and spread
proc write_leaves {handle title} {
    puts $handle "$title"
    puts $handle [format "%-44s %-20s %5s %8s %8s %8s %8s" leaf source pins mean spread earliest latest]
    foreach leaf [lsort -real -index 1 [lmap leaf $::leaves {list $leaf [dict get $leaf mean]}]] {
        set leaf [lindex $leaf 0]
        puts $handle [format "%-44s %-20s %5d %8.1f %8.1f %8.1f %8.1f" [plain_name [[dict get $leaf net] getName]] \
            [dict get $leaf source] [llength [dict get $leaf pins]] [dict get $leaf mean] \
            [expr {[dict get $leaf max] - [dict get $leaf min]}] [dict get $leaf min] [dict get $leaf max]]
    }
    puts $handle ""
}

proc group_means {} {
    return [dict map {source times} $::groups {list [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]}]
}

set tolerance $::env(BALANCE_TOLERANCE)
set figures [measure]
set first_groups [group_means]
set leaf_report [open $out/leaves.rpt w]
write_leaves $leaf_report "Leaves after the global route, before balance (ps at SS)"
puts "balance: as built, [llength $leaves] leaves, [describe $figures]"
set worst [lindex [lsort -real -decreasing -index 1 [lmap leaf $leaves {list $leaf [dict get $leaf mean]}]] 0 0]
puts [format "balance: latest leaf %s (%s), mean %.1f ps, spread %.1f ps" [plain_name [[dict get $worst net] getName]] \
    [dict get $worst source] [dict get $worst mean] [expr {[dict get $worst max] - [dict get $worst min]}]]

# Pick the target arrival
# The target is the one that leaves the fewest leaves with a pin outside the window, a late leaf counting
# BALANCE_LATE_WEIGHT times: speeding a leaf up loads the net above and slows its siblings, while a delay buffer
# loads that net less than the leaf driver did. Ties go to the one nearest the mean of the leaf means.
proc choose_target {} {
    set means [lmap leaf $::leaves {dict get $leaf mean}]
    set centre [expr {[tcl::mathop::+ {*}$means] / [llength $means]}]
    set best ""
    for {set target [expr {floor([tcl::mathfunc::min {*}$means])}]} {$target <= [tcl::mathfunc::max {*}$means]} \
            {set target [expr {$target + 0.5}]} {
        set outside 0
        set cost 0
        foreach leaf $::leaves {
            if {[dict get $leaf max] > $target + $::tolerance} {
                incr outside
                incr cost $::env(BALANCE_LATE_WEIGHT)
            } elseif {[dict get $leaf min] < $target - $::tolerance} {
                incr outside
                incr cost
            }
        }
        if {$best eq "" || $cost < $best_cost || ($cost == $best_cost && abs($target - $centre) < abs($best - $centre))} {
            set best $target
            set best_cost $cost
            set best_outside $outside
        }
    }
    return [list $best $best_outside]
}

# Clock buffer edits

set delay_master [[ord::get_db] findMaster $::env(BALANCE_DELAY_BUFFER)]
require {$delay_master ne "NULL"} "no master $::env(BALANCE_DELAY_BUFFER)"
set memory_master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
require {$memory_master ne "NULL"} "no master $::env(CTS_ROOT_BUFFER)"
set sizes {}
foreach name $::env(BALANCE_SIZES) {
    set master [[ord::get_db] findMaster $name]
    if {$master ne "NULL"} {
        lappend sizes $master
    } else {
        puts "balance: no master $name, left out of the sizes"
    }
}
require {[llength $sizes] > 1} "fewer than two leaf driver sizes in BALANCE_SIZES"
set delay_buffers {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_delay_* [$inst getName]]} {
        lappend delay_buffers $inst
    }
}
set serial [dict create]
set edited {}

# Drive clock pins from a new buffer at (x, y) on the input net
proc new_clock_buffer {master input iterms kind x y} {
    while {[$::block findInst clkbuf_${kind}_[dict incr ::serial $kind]] ne "NULL"} {}
    set number [dict get $::serial $kind]
    set buffer [odb::dbInst_create $::block $master clkbuf_${kind}_$number]
    set net [odb::dbNet_create $::block clknet_${kind}_$number]
    require {$buffer ne "NULL" && $net ne "NULL"} "clkbuf_${kind}_$number or clknet_${kind}_$number exists"
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    lappend ::edited $buffer
    return $buffer
}

# Put count delay buffers in series before a leaf driver
proc add_delay {driver count} {
    for {set stage 0} {$stage < $count} {incr stage} {
        set input [[$driver findITerm A] getNet]
        lappend ::delay_buffers [new_clock_buffer $::delay_master $input [list [$driver findITerm A]] delay {*}[$driver getLocation]]
    }
}

# Take out the count delay buffers nearest a leaf driver
proc remove_delay {driver count} {
    for {set stage 0} {$stage < $count} {incr stage} {
        set pin [$driver findITerm A]
        set buffer [clock_driver [$pin getNet]]
        set net [$pin getNet]
        set input [[$buffer findITerm A] getNet]
        $pin disconnect
        $pin connect $input
        [$buffer findITerm A] disconnect
        set ::delay_buffers [lsearch -all -inline -not -exact $::delay_buffers $buffer]
        set ::edited [lsearch -all -inline -not -exact $::edited $buffer]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
}

# Count the delay buffers in series right before a clock buffer
proc delay_chain {driver} {
    set count 0
    set above [clock_driver [[$driver findITerm A] getNet]]
    while {$above ne "" && [string match clkbuf_delay_* [$above getName]]} {
        incr count
        set above [clock_driver [[$above findITerm A] getNet]]
    }
    return $count
}

# Measure one delay stage from its input to the next input, over every delay buffer
proc delay_stage {} {
    if {![llength $::delay_buffers]} {
        return ""
    }
    set delays {}
    foreach buffer $::delay_buffers {
        set loads [lsearch -all -inline -not -exact [[[$buffer findITerm Y] getNet] getITerms] [$buffer findITerm Y]]
        require {[llength $loads] == 1} "[$buffer getName] drives [llength $loads] pins"
        set from [clock_arrival [$buffer findITerm A]]
        set to [clock_arrival [lindex $loads 0]]
        require {$from ne "" && $to ne ""} "[$buffer getName]: no clock arrival"
        lappend delays [expr {$to - $from}]
    }
    return [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
}

# Legalize the new and resized cells, every other cell held in place
proc legalize {} {
    global_connect
    foreach inst $::edited {
        foreach pin {VDD VSS} {
            require {[[$inst findITerm $pin] getNet] ne "NULL"} "[$inst getName]/$pin is not connected"
        }
    }
    set free [dict create]
    foreach inst $::edited {
        dict set free $inst 1
    }
    set held {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free $inst]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    set ::edited {}
}

# Route the edited nets and estimate afresh
proc reroute_estimate {} {
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    global_route -start_incremental
}

# Worst clock-pin slew of a leaf at SS
proc leaf_slew {pins} {
    set worst 0.0
    foreach iterm $pins {
        set worst [expr {max($worst, [get_property [sta::find_pin [$iterm getName]] slew_max])}]
    }
    return $worst
}

# Centre of the clock pins themselves, since a memory's origin lies far from its clock pin
proc centroid {iterms} {
    set sx 0
    set sy 0
    foreach iterm $iterms {
        set box [$iterm getBBox]
        incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]]
}

# Downsize an early leaf driver only where its slew has room to grow by half
# One step down, BUFx8 to BUFx4, took a leaf of 15 flops from 27.8 to 40.0 ps of clock-pin slew on the placement
# estimate.
set slew_room [expr {$::env(CTS_SLEW_TARGET) / 1.5}]

global_route -start_incremental
set rounds $::env(BALANCE_ROUNDS)
set stage ""
set table {}
lappend table [list built "" $figures "" {}]

# Measure one delay stage on the earliest leaf, which needs delay anyway
# The count of stages for a deficit comes from the routed delay of a stage, so one buffer goes in and is routed
# before the first round. Later rounds take the mean over every delay buffer placed so far.
lassign [choose_target] target outside
set probe ""
foreach leaf $leaves {
    if {[dict get $leaf others] == 0 && [dict get $leaf min] < $target - $tolerance
            && ($probe eq "" || [dict get $leaf mid] < [dict get $probe mid])} {
        set probe $leaf
    }
}
set stage [delay_stage]
if {$stage eq "" && $probe ne ""} {
    add_delay [dict get $probe driver] 1
    legalize
    reroute_estimate
    set figures [measure]
    set stage [delay_stage]
    puts [format "balance: one %s stage before %s measures %.1f ps ([elapsed])" $::env(BALANCE_DELAY_BUFFER) \
        [[dict get $probe driver] getName] $stage]
}

# Balance the leaves in rounds
# Every move of a round is chosen before any is made, since a moved pin leaves its nets without parasitics until
# the incremental route closes. A leaf takes one move a round, judged on the middle of its earliest and latest pins.
for {set round 1} {$round <= $rounds} {incr round} {
    lassign [choose_target] target outside
    puts [format "balance: round %d, target %.1f ps, %d of %d leaves outside %.0f ps of it, %s" $round $target $outside \
        [llength $leaves] $tolerance [describe $figures]]
    set moves {}
    set raises {}
    set late_drivers [dict create]
    foreach leaf $leaves {
        if {[dict get $leaf max] > $target + $tolerance && [dict get $leaf others] == 0} {
            dict set late_drivers [dict get $leaf driver] [expr {[dict get $leaf mid] - $target}]
        }
    }
    set families [dict create]
    foreach leaf $leaves {
        dict with leaf {}
        set early [expr {$min < $target - $tolerance}]
        set late [expr {$max > $target + $tolerance}]
        if {!$early && !$late} continue
        set offset [expr {$mid - $target}]
        set memory_pins [lmap iterm $pins {expr {[is_memory $iterm] ? $iterm : [continue]}}]
        set flops [lmap iterm $pins {expr {[is_memory $iterm] ? [continue] : $iterm}}]
        # Give the clock pins of a branch net a buffer of their own, of their sibling leaves' master
        if {$others > 0} {
            set master [$driver getMaster]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && ![dict exists $::sinks $iterm] && [string match BUFx* [[$inst getMaster] getName]]} {
                    set master [$inst getMaster]
                }
            }
            if {[llength $flops]} {
                lappend moves [list split $master $net $flops]
            }
            foreach iterm $memory_pins {
                lappend moves [list split $memory_master $net [list $iterm]]
            }
            continue
        }
        if {[llength $memory_pins] && [llength $flops] && ($late || $max - $min > 2 * $tolerance)} {
            lappend moves [list memory $driver $memory_pins]
            continue
        }
        # Move the late half of a wide leaf to a new buffer at its centroid
        if {$max - $min > 2 * $tolerance && [llength $flops] >= 2} {
            set far [lmap iterm $flops {expr {[clock_arrival $iterm] > $mid ? $iterm : [continue]}}]
            if {[llength $far] && [llength $far] < [llength $pins]} {
                lappend moves [list split [$driver getMaster] [[$driver findITerm A] getNet] $far]
                continue
            }
        }
        if {$early} {
            # The nearest whole count of stages. Counting only as far as the top of the window left leaves up to
            # 25 ps early with a 33 ps stage (balance-16b, 33.6 ps), and rounding may put a leaf past the window,
            # which a round that widens the skew takes back below.
            set count [expr {$stage eq "" ? 1 : round(-$offset / $stage)}]
            set size [lsearch -exact $sizes [$driver getMaster]]
            if {$count > 0} {
                lappend moves [list delay $driver $count]
            } elseif {$size > 0 && [leaf_slew $pins] <= $slew_room} {
                lappend moves [list resize $driver [lindex $sizes $size-1]]
            }
            continue
        }
        set chain [delay_chain $driver]
        if {$chain > 0 && [set count [expr {min($chain, round($offset / $stage))}]] > 0} {
            lappend moves [list undelay $driver $count]
            continue
        }
        # Feed a leaf more than half a delay stage late from the net above, padded with delay stages
        # Sizing moves a leaf by a few ps only, while the stage above can take far longer than the leaf is late,
        # so the leaf takes back the rest of that stage in delay buffers. A leaf less late takes the largest size
        # at once, because on the placement estimate BUFx8 to BUFx12 gained 1.5 ps and BUFx8 to BUFx16f 7.8 ps.
        # A clock gate or the clock port never feeds a leaf directly, since their drivers are weak, and a delay
        # buffer drives one pin only.
        set parent [clock_driver [[$driver findITerm A] getNet]]
        set size [lsearch -exact $sizes [$driver getMaster]]
        if {$::env(BALANCE_RAISE) && $parent ne "" && [clock_driver [[$parent findITerm A] getNet]] ne "" && $chain == 0
                && $stage ne "" && $offset > $stage / 2.0} {
            # Feed the parent from above instead when every leaf it drives is late, so that none of them
            # slows the others by hanging on the same net
            set family {}
            foreach iterm [[[$driver findITerm A] getNet] getITerms] {
                if {[$iterm isOutputSignal]} continue
                if {![dict exists $late_drivers [$iterm getInst]]} {
                    set family {}
                    break
                }
                lappend family [dict get $late_drivers [$iterm getInst]]
            }
            set grand [clock_driver [[$parent findITerm A] getNet]]
            set parent_chain [delay_chain $parent]
            if {[llength $family] > 1 && $parent_chain > 0} {
                if {[dict exists $families $parent]} continue
                dict set families $parent 1
                set count [expr {min($parent_chain, round([tcl::mathfunc::min {*}$family] / $stage))}]
                if {$count > 0} {
                    lappend moves [list undelay $parent $count]
                    puts [format "balance: %s and its %d late leaves, %d delay stages taken out" [$parent getName] \
                        [llength $family] $count]
                }
                continue
            }
            if {[llength $family] > 1 && [clock_driver [[$grand findITerm A] getNet]] ne ""} {
                if {[dict exists $families $parent]} continue
                dict set families $parent 1
                set offset [tcl::mathfunc::min {*}$family]
                set above [expr {[clock_arrival [$parent findITerm A]] - [clock_arrival [$grand findITerm A]]}]
                set pad [expr {max(0, round(($above - $offset) / $stage))}]
                set upper [[$grand findITerm A] getNet]
                set note [format "balance: %s and its %d late leaves %+.1f ps, fed from %s above %s (%.1f ps), %d delay stages" \
                    [$parent getName] [llength $family] $offset [plain_name [$upper getName]] [$grand getName] $above $pad]
                lappend raises [list $offset $upper [list raise $parent $upper $pad] {} $note]
                continue
            }
            set above [expr {[clock_arrival [$driver findITerm A]] - [clock_arrival [$parent findITerm A]]}]
            set pad [expr {max(0, round(($above - $offset) / $stage))}]
            set upper [[$parent findITerm A] getNet]
            if {$parent_chain > 0} {
                if {$size >= 0 && $size < [llength $sizes] - 1} {
                    lappend moves [list resize $driver [lindex $sizes end]]
                }
                continue
            }
            set fallback {}
            if {$size >= 0 && $size < [llength $sizes] - 1} {
                set fallback [list resize $driver [lindex $sizes end]]
            }
            set note [format "balance: %s %+.1f ps, fed from %s above %s (%.1f ps), %d delay stages" \
                [plain_name [$net getName]] $offset [plain_name [$upper getName]] [$parent getName] $above $pad]
            lappend raises [list $offset $upper [list raise $driver $upper $pad] $fallback $note]
        } elseif {$size >= 0 && $size < [llength $sizes] - 1} {
            lappend moves [list resize $driver [lindex $sizes end]]
        }
    }
    # Feed at most one leaf a round from any one net, the latest of those that ask, and upsize the others
    # Every leaf fed from a net slows the subtrees below it: in one trial without this limit, 21 leaves of
    # lanes[0].lane_clk moved onto one net in a round, and the skew rose from 98.1 to 181.3 ps in three rounds.
    set used [dict create]
    foreach raise [lsort -real -decreasing -index 0 $raises] {
        lassign $raise offset upper move fallback note
        if {![dict exists $used $upper]} {
            dict set used $upper 1
            lappend moves $move
            puts $note
        } elseif {[llength $fallback]} {
            lappend moves $fallback
        }
    }
    set counts [dict create delay 0 stages 0 undelay 0 upsize 0 downsize 0 raise 0 memory 0 split 0]
    # The reverse of each move, where one is kept, so that a round that widens the skew can be taken back
    set undo {}
    set undoable 1
    foreach move $moves {
        lassign $move kind driver value
        switch $kind {
            delay { lappend undo [list undelay $driver $value] }
            resize { lappend undo [list resize $driver [$driver getMaster]] }
            default { set undoable 0 }
        }
    }
    foreach move $moves {
        lassign $move kind
        dict incr counts $kind
        switch $kind {
            delay {
                lassign $move kind driver count
                add_delay $driver $count
                dict incr counts stages $count
            }
            undelay {
                lassign $move kind driver count
                remove_delay $driver $count
                dict incr counts stages -$count
            }
            resize {
                lassign $move kind driver master
                dict incr counts [expr {[lsearch -exact $sizes $master] > [lsearch -exact $sizes [$driver getMaster]] ? "upsize" : "downsize"}]
                $driver swapMaster $master
                lappend edited $driver
            }
            raise {
                lassign $move kind driver net pad
                set pin [$driver findITerm A]
                $pin disconnect
                $pin connect $net
                add_delay $driver $pad
                dict incr counts stages $pad
            }
            memory {
                lassign $move kind driver iterms
                foreach iterm $iterms {
                    new_clock_buffer $memory_master [[$driver findITerm A] getNet] [list $iterm] balance_memory {*}[$driver getLocation]
                }
            }
            split {
                lassign $move kind master input iterms
                new_clock_buffer $master $input $iterms balance_split {*}[centroid $iterms]
            }
        }
    }
    set summary [format "%d delayed, %d undelayed, %d stages added net, %d upsized, %d downsized, %d raised, %d memories, %d splits" \
        [dict get $counts delay] [dict get $counts undelay] [dict get $counts stages] [dict get $counts upsize] \
        [dict get $counts downsize] [dict get $counts raise] [dict get $counts memory] [dict get $counts split]]
    puts "balance: round $round moves: $summary"
    if {![llength $moves]} {
        lappend table [list $round $target $figures $outside $counts]
        break
    }
    legalize
    reroute_estimate
    set before $figures
    set figures [measure]
    set stage [delay_stage]
    lappend table [list $round $target $figures $outside $counts]
    puts [format "balance: round %d done, %s, delay stage %s ps (%s)" $round [describe $figures] \
        [expr {$stage eq "" ? "-" : [format %.1f $stage]}] [elapsed]]
    # A round that widens the skew is taken back, and the rounds stop: the next one would start from the same leaves
    if {[dict get $figures skew] > [dict get $before skew]} {
        if {!$undoable} {
            puts "balance: round $round widened the skew, kept, since it made moves that are not taken back"
            continue
        }
        foreach move $undo {
            lassign $move kind driver value
            if {$kind eq "undelay"} {
                remove_delay $driver $value
            } else {
                $driver swapMaster $value
                lappend edited $driver
            }
        }
        legalize
        reroute_estimate
        set figures [measure]
        set stage [delay_stage]
        lappend table [list undo "" $figures "" {}]
        puts [format "balance: round %d taken back, %s (%s)" $round [describe $figures] [elapsed]]
        break
    }
}

# Balance the port registers again
# Hand edits leave the estimator's parasitics marked invalid, which stops a later repair in the same session
# (EST-0104), so this stage only moves clock pins and saves the database. The next stage routes and repairs in a
# session of its own.
balance_port_registers reroute_estimate
global_route -end_incremental -allow_congestion
set illegal [catch {check_placement -verbose -report_file_name $out/check_placement.rpt} message]
require {!$illegal} "check_placement: $message"

set figures [measure]
puts "balance: final, [llength $leaves] leaves, [describe $figures]"
write_leaves $leaf_report "Leaves after balance (ps at SS)"
close $leaf_report

# Write the round table and the group means
set handle [open $out/balance.rpt w]
puts $handle "Clock balance of clk on global-route parasitics at SS, tree nets on $::env(CLOCK_TREE_LAYERS), window $tolerance ps"
puts $handle ""
set columns "%-6s %7s %6s %8s %9s %8s %8s %8s %7s %7s %7s %6s %7s %9s %6s %6s %5s %5s"
puts $handle [format $columns round target skew \
    flop_min flop_mean flop_max mem_min mem_max outside delayed undelay stages upsized downsized raised memory split total]
lappend table [list final "" $figures "" {}]
foreach row $table {
    lassign $row round target row_figures row_outside counts
    set cells [list $round [expr {$target eq "" ? "-" : [format %.1f $target]}]]
    foreach key {skew flop_min flop_mean flop_max memory_min memory_max} {
        set value [dict get $row_figures $key]
        lappend cells [expr {$value eq "" ? "-" : [format %.1f $value]}]
    }
    lappend cells [expr {$row_outside eq "" ? "-" : $row_outside}]
    if {[dict size $counts]} {
        set total 0
        foreach key {delay undelay stages upsize downsize raise memory split} {
            lappend cells [dict get $counts $key]
        }
        foreach key {delay undelay upsize downsize raise memory split} {
            incr total [dict get $counts $key]
        }
        lappend cells $total
    } else {
        lappend cells - - - - - - - - -
    }
    puts $handle [format $columns {*}$cells]
}
puts $handle ""
puts $handle "Mean arrival by clock source (ps at SS)"
puts $handle [format "%-20s %6s %8s %8s" source pins before after]
dict for {source entry} [group_means] {
    lassign $entry count mean
    set before [expr {[dict exists $first_groups $source] ? [format %.1f [lindex [dict get $first_groups $source] 1]] : "-"}]
    puts $handle [format "%-20s %6d %8s %8.1f" $source $count $before $mean]
}
close $handle


write_stage
puts "balance: done ([elapsed])"
