# Shimmy-CSI clock balance by threshold-voltage swaps on the routed database
# A clock buffer swapped for its twin of another threshold voltage keeps its outline and pins, so no wire moves
# and the routed parasitics stay valid. Each round reads the arrival of every clock pin of clk at SS, with the
# parasitics extracted from the routed database in a session of its own, and steps one threshold voltage faster
# (R to L to SL) the highest tree buffers whose every clock pin arrives later than the middle of the spread by
# CLOCK_VT_BAND of its half, and one slower (SL to L to R) those whose every pin arrives as much earlier. A round
# that does not narrow the spread is taken back, and the band then narrows by half toward the ends;
# CLOCK_VT_ROUNDS rounds at most. A round is not judged by the pins' mean distance from the middle, since the
# middle moves with the round: on rebuild-19's routed database that rule took back a first round that narrowed
# the spread from 57.5 to 42.1 ps at SS, for a mean distance of 6.58 against 6.51 ps.

source [file dirname [info script]]/common.tcl

set start [clock seconds]
proc elapsed {} {
    return "[expr {[clock seconds] - $::start}] s"
}

read_stage $::env(CLOCK_VT_FROM)
source $::env(RC_TCL)
set block [ord::get_db_block]

set spef $::env(CLOCK_VT_SPEF)
require {[file exists $spef]} "$spef is missing"
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

set band $::env(CLOCK_VT_BAND)
set rounds $::env(CLOCK_VT_ROUNDS)
require {$band > 0 && $band < 1} "CLOCK_VT_BAND $band is not between 0 and 1"

# The clock pins of clk: flops and memories
set sinks {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    lappend sinks [sta::sta_to_db_pin $pin]
}
require {[llength $sinks] > 0} "clk reaches no register clock pin"

# The tree above each clock pin: the chain of buffers, through clock gates, up to the port
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
proc chain_above {net} {
    set chain {}
    while {[set inst [driver_of $net]] ne ""} {
        set master [[$inst getMaster] getName]
        if {[string match BUFx* $master]} {
            lappend chain $inst
            set net [[$inst findITerm A] getNet]
        } elseif {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            error "clock net [$net getName] is driven by $master"
        }
        require {$net ne "NULL"} "a clock buffer input is open"
    }
    return $chain
}
# chains: net name -> buffers from the leaf up; below: buffer -> its clock pins
set chains [dict create]
set below [dict create]
set parent [dict create]
foreach iterm $sinks {
    set net [$iterm getNet]
    set name [$net getName]
    if {![dict exists $chains $name]} {
        set chain [chain_above $net]
        dict set chains $name $chain
        for {set i 0} {$i < [llength $chain]} {incr i} {
            set inst [lindex $chain $i]
            if {$i + 1 < [llength $chain]} {
                dict set parent $inst [lindex $chain [expr {$i + 1}]]
            } else {
                dict set parent $inst ""
            }
        }
    }
    foreach inst [dict get $chains $name] {
        dict lappend below $inst $iterm
    }
}
puts "clock_vt: [llength $sinks] clock pins of clk under [dict size $below] tree buffers ([elapsed])"

# Threshold-voltage twins of a buffer, slower and faster: R is the slowest, SL the fastest
set ladder {SL L R}
proc twin {inst step} {
    if {![regexp {^(BUFx\S*_ASAP7_75t_)(SL|L|R)$} [[$inst getMaster] getName] -> base vt]} {
        return ""
    }
    set at [expr {[lsearch $::ladder $vt] + $step}]
    if {$at < 0 || $at >= [llength $::ladder]} {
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

# Arrival of every clock pin at SS, and the worst slacks, in the libraries' unit, ps
proc measure {} {
    set ::arrival [dict create]
    foreach iterm $::sinks {
        set time [get_property [sta::find_pin [$iterm getName]] arrival_max_rise]
        require {$time ne ""} "[$iterm getName]: no clock arrival"
        dict set ::arrival $iterm $time
    }
    set times [dict values $::arrival]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mid [expr {($low + $high) / 2.0}]
    set distance 0.0
    foreach time $times {
        set distance [expr {$distance + abs($time - $mid)}]
    }
    return [dict create low $low high $high skew [expr {$high - $low}] mid $mid \
        distance [expr {$distance / [llength $times]}] setup [sta::worst_slack -max -scene slow] \
        hold [sta::worst_slack -min -scene fast]]
}
proc describe {figures} {
    return [format "skew %.1f ps (%.1f to %.1f), mean distance from the middle %.2f ps, setup SS %.1f ps, hold FF %.1f ps" \
        [dict get $figures skew] [dict get $figures low] [dict get $figures high] [dict get $figures distance] \
        [dict get $figures setup] [dict get $figures hold]]
}

# The highest buffers whose clock pins all lie beyond the band, with a twin in the needed direction
proc choose {figures band} {
    set half [expr {[dict get $figures skew] / 2.0 * $band}]
    set late [expr {[dict get $figures mid] + $half}]
    set early [expr {[dict get $figures mid] - $half}]
    set wanted [dict create]
    dict for {inst pins} $::below {
        set times [lmap iterm $pins {dict get $::arrival $iterm}]
        if {[tcl::mathfunc::min {*}$times] > $late} {
            set step -1
        } elseif {[tcl::mathfunc::max {*}$times] < $early} {
            set step 1
        } else {
            continue
        }
        set master [twin $inst $step]
        if {$master ne ""} {
            dict set wanted $inst [list $step $master]
        }
    }
    # Keep only those with no wanted buffer above them in the same direction
    set chosen {}
    dict for {inst entry} $wanted {
        set up [dict get $::parent $inst]
        set covered 0
        while {$up ne ""} {
            if {[dict exists $wanted $up] && [lindex [dict get $wanted $up] 0] == [lindex $entry 0]} {
                set covered 1
                break
            }
            set up [dict get $::parent $up]
        }
        if {!$covered} {
            lappend chosen [list [$inst getName] $inst {*}$entry]
        }
    }
    return [lmap entry [lsort -index 0 $chosen] {lrange $entry 1 end}]
}

set handle [open $out/clock_vt.rpt w]
set figures [measure]
set first $figures
puts "clock_vt: before, [describe $figures]"
puts $handle "before: [describe $figures]"
set kept_swaps 0
for {set round 1} {$round <= $rounds} {incr round} {
    set chosen [choose $figures $band]
    if {[llength $chosen] == 0} {
        puts "clock_vt: round $round, band [format %.3f $band], no buffer to swap"
        puts $handle "round $round: band [format %.3f $band], no buffer to swap"
        break
    }
    set undo {}
    set faster 0
    foreach entry $chosen {
        lassign $entry inst step master
        lappend undo [list $inst [$inst getMaster]]
        $inst swapMaster $master
        incr faster [expr {$step < 0}]
    }
    set next [measure]
    set line [format "round %d: band %.3f, %d buffers faster, %d slower, %s" $round $band $faster \
        [expr {[llength $chosen] - $faster}] [describe $next]]
    if {[dict get $next skew] >= [dict get $figures skew]} {
        foreach entry $undo {
            lassign $entry inst master
            $inst swapMaster $master
        }
        set band [expr {(1.0 + $band) / 2.0}]
        set next [measure]
        append line ", taken back: [describe $next]"
        # The swaps keep every wire, so taking them back must give the figures before the round again
        require {abs([dict get $next skew] - [dict get $figures skew]) < 0.05
            && abs([dict get $next distance] - [dict get $figures distance]) < 0.005} \
            "round $round taken back does not give the figures before it again: $line"
    } else {
        incr kept_swaps [llength $chosen]
        foreach entry $chosen {
            lassign $entry inst step master
            puts $handle "    [$inst getName] -> [$master getName]"
        }
    }
    puts "clock_vt: $line"
    puts $handle $line
    set figures $next
}
puts $handle "after: [describe $figures]"
close $handle
puts "clock_vt: after, [describe $figures], $kept_swaps swaps kept ([elapsed])"
puts [format "clock_vt: skew %.1f -> %.1f ps at SS" [dict get $first skew] [dict get $figures skew]]
write_stage
