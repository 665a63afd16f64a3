# Shimmy-CSI clock balance by threshold-voltage swaps on the routed database
# A clock buffer swapped for its twin of another threshold voltage keeps its outline and pins, so no wire moves
# and the routed parasitics stay valid. Each round reads the latency of every clock pin of clk at SS, FF and TT, as
# the own clock check measures it, with the parasitics extracted from the routed database in a session of its own.
# At the corner with the widest spread it steps one threshold voltage faster (R to L to SL) the highest tree buffers
# whose every clock pin arrives later than the middle of that spread by CLOCK_VT_BAND of its half, and one slower
# (SL to L to R) those whose every pin arrives as much earlier; a buffer is left alone when one of its pins lies on
# the other side of that band at another corner. A round that does not narrow the widest of the three spreads is
# taken back, and the band then narrows by half toward the ends. When the band finds no buffer, later rounds take
# the highest buffers above a pin within a share of the widest spread from either end (a quarter, halved when a
# round is taken back) whose pins all lie in that end's half at every corner; CLOCK_VT_ROUNDS rounds at most. Judged at SS
# alone, on rebuild-19's routed database, the swaps took the spread from 57.5 to 25.3 ps at SS but left 33.2 ps at
# FF by the own clock check, since a threshold-voltage step changes a buffer's delay by another share at FF.

source [file dirname [info script]]/common.tcl

set start [clock seconds]
proc elapsed {} {
    return "[expr {[clock seconds] - $::start}] s"
}

# The stage's database with the three corners of the own clock check; the flow's other stages read two
set spef $::env(CLOCK_VT_SPEF)
require {[file exists $spef]} "$spef is missing"
read_db build/flow/$::env(CLOCK_VT_FROM)/$::design.odb
foreach lef $::env(REPAIR_LEFS) {
    set library [file rootname [file tail $lef]]
    if {[[ord::get_db] findLib $library] eq "NULL"} {
        read_lef -library $lef
    }
}
source $::env(PLATFORM)/liberty_suppressions.tcl
suppress_message STA 1111
set corner_libs [dict create \
    slow [concat $::env(SLOW_LIBS) $::env(REPAIR_SLOW_LIBS)] \
    fast [concat $::env(FAST_LIBS) $::env(REPAIR_FAST_LIBS)] \
    typical [concat $::env(TYPICAL_LIBS) $::env(REPAIR_TYPICAL_LIBS)]]
set corners [dict keys $corner_libs]
define_corners {*}$corners
dict for {corner libs} $corner_libs {
    require {[llength $libs] > 0} "no $corner libraries given"
    foreach lib [concat $libs $::env(MACRO_LIBS)] {
        read_liberty -corner $corner $lib
    }
}
source $::env(RC_TCL)
set block [ord::get_db_block]
foreach corner $corners {
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

set band $::env(CLOCK_VT_BAND)
set rounds $::env(CLOCK_VT_ROUNDS)
require {$band > 0 && $band < 1} "CLOCK_VT_BAND $band is not between 0 and 1"

# The clock pins of clk that the own clock check counts: flops and memories, not clock gates
set sinks {}
set sink_name [dict create]
dict for {clock pins} [::clock_arrival::latencies {}] {
    if {$clock ne "clk"} continue
    dict for {pin times} $pins {
        set iterm [sta::sta_to_db_pin $pin]
        lappend sinks $iterm
        dict set sink_name $iterm [get_full_name $pin]
    }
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

# Latency of every clock pin of clk at each corner, as the own clock check measures it, and the worst slacks, in ps
proc measure {} {
    set latencies [::clock_arrival::latencies {}]
    require {[dict exists $latencies clk]} "no clock pin latency of clk"
    set found [dict create]
    dict for {pin times} [dict get $latencies clk] {
        dict set found [get_full_name $pin] $times
    }
    set ::arrival [dict create]
    set figures [dict create]
    foreach corner $::corners {
        set times {}
        foreach iterm $::sinks {
            set name [dict get $::sink_name $iterm]
            require {[dict exists $found $name] && [dict exists [dict get $found $name] $corner]} \
                "$name: no clock latency at $corner"
            set time [expr {[dict get $found $name $corner] * 1e12}]
            dict set ::arrival $corner $iterm $time
            lappend times $time
        }
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        dict set figures $corner [dict create low $low high $high skew [expr {$high - $low}] \
            mid [expr {($low + $high) / 2.0}]]
    }
    set widest [lindex $::corners 0]
    foreach corner $::corners {
        if {[dict get $figures $corner skew] > [dict get $figures $widest skew]} {
            set widest $corner
        }
    }
    dict set figures widest $widest
    dict set figures skew [dict get $figures $widest skew]
    dict set figures setup [sta::worst_slack -max -scene slow]
    dict set figures hold [sta::worst_slack -min -scene fast]
    return $figures
}
proc describe {figures} {
    set text ""
    foreach corner $::corners {
        append text [format "%s %.1f ps (%.1f to %.1f), " $corner [dict get $figures $corner skew] \
            [dict get $figures $corner low] [dict get $figures $corner high]]
    }
    return [format "skew %sworst setup SS %.1f ps, hold FF %.1f ps" $text [dict get $figures setup] \
        [dict get $figures hold]]
}

# The highest buffers whose clock pins all lie beyond the band, with a twin in the needed direction
# At the widest corner; a buffer with a pin beyond the band on the other side at another corner is left alone
proc choose {figures band} {
    set late [dict create]
    set early [dict create]
    foreach corner $::corners {
        set half [expr {[dict get $figures $corner skew] / 2.0 * $band}]
        dict set late $corner [expr {[dict get $figures $corner mid] + $half}]
        dict set early $corner [expr {[dict get $figures $corner mid] - $half}]
    }
    set widest [dict get $figures widest]
    set wanted [dict create]
    dict for {inst pins} $::below {
        set step 0
        foreach corner [concat $widest [lsearch -all -inline -not -exact $::corners $widest]] {
            set times [lmap iterm $pins {dict get $::arrival $corner $iterm}]
            set min [tcl::mathfunc::min {*}$times]
            set max [tcl::mathfunc::max {*}$times]
            if {$corner eq $widest} {
                if {$min > [dict get $late $corner]} {
                    set step -1
                } elseif {$max < [dict get $early $corner]} {
                    set step 1
                } else {
                    break
                }
            } elseif {($step < 0 && $min < [dict get $early $corner]) || ($step > 0 && $max > [dict get $late $corner])} {
                set step 0
                break
            }
        }
        if {$step == 0} continue
        set master [twin $inst $step]
        if {$master ne ""} {
            dict set wanted $inst [list $step $master]
        }
    }
    return [highest $wanted]
}

# The highest buffers above a clock pin at either end of the widest spread, within the share end of that spread,
# whose clock pins all lie in the same half of the spread at every corner, with a twin in the needed direction
proc choose_ends {figures end} {
    set widest [dict get $figures widest]
    set reach [expr {[dict get $figures $widest skew] * $end}]
    set wanted [dict create]
    dict for {inst pins} $::below {
        set times [lmap iterm $pins {dict get $::arrival $widest $iterm}]
        if {[tcl::mathfunc::max {*}$times] > [dict get $figures $widest high] - $reach} {
            set step -1
        } elseif {[tcl::mathfunc::min {*}$times] < [dict get $figures $widest low] + $reach} {
            set step 1
        } else {
            continue
        }
        foreach corner $::corners {
            set times [lmap iterm $pins {dict get $::arrival $corner $iterm}]
            set mid [dict get $figures $corner mid]
            if {($step < 0 && [tcl::mathfunc::min {*}$times] <= $mid) || ($step > 0 && [tcl::mathfunc::max {*}$times] >= $mid)} {
                set step 0
                break
            }
        }
        if {$step == 0} continue
        set master [twin $inst $step]
        if {$master ne ""} {
            dict set wanted $inst [list $step $master]
        }
    }
    return [highest $wanted]
}

# Of the wanted buffers, those with no wanted buffer above them in the same direction, sorted by name
proc highest {wanted} {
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
# Rounds by the band first; when it finds no buffer, rounds at the ends of the spread, whose share halves when a
# round is taken back
set end 0.25
set mode band
for {set round 1} {$round <= $rounds} {incr round} {
    if {$mode eq "band"} {
        set chosen [choose $figures $band]
        if {[llength $chosen] == 0} {
            puts "clock_vt: round $round, band [format %.3f $band], no buffer to swap"
            puts $handle "round $round: band [format %.3f $band], no buffer to swap"
            set mode ends
        }
    }
    if {$mode eq "ends"} {
        set chosen [choose_ends $figures $end]
        if {[llength $chosen] == 0} {
            puts "clock_vt: round $round, ends [format %.3f $end], no buffer to swap"
            puts $handle "round $round: ends [format %.3f $end], no buffer to swap"
            break
        }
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
    set line [format "round %d: %s %.3f, %d buffers faster, %d slower, %s" $round $mode \
        [expr {$mode eq "band" ? $band : $end}] $faster [expr {[llength $chosen] - $faster}] [describe $next]]
    if {[dict get $next skew] >= [dict get $figures skew]} {
        foreach entry $undo {
            lassign $entry inst master
            $inst swapMaster $master
        }
        if {$mode eq "band"} {
            set band [expr {(1.0 + $band) / 2.0}]
        } else {
            set end [expr {$end / 2.0}]
        }
        set next [measure]
        append line ", taken back: [describe $next]"
        # The swaps keep every wire, so taking them back must give the figures before the round again
        foreach corner $::corners {
            foreach key {low high} {
                require {abs([dict get $next $corner $key] - [dict get $figures $corner $key]) < 0.05} \
                    "round $round taken back does not give the figures before it again: $line"
            }
        }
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
foreach corner $::corners {
    puts [format "clock_vt: %s skew %.1f -> %.1f ps" $corner [dict get $first $corner skew] [dict get $figures $corner skew]]
}
write_stage
