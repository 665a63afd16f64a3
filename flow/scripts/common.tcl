# Shimmy-CSI shared setup

set_thread_count $::env(THREADS)
set design $::env(DESIGN)
set out $::env(STAGE_DIR)
file mkdir $out

# Read the physical views
proc read_views {} {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
    read_lef $::env(MACRO_LEF)
}

# Read the slow and fast libraries as two corners
# The macro has one typical view, which serves both corners.
proc read_corners {{repair 0}} {
    source $::env(PLATFORM)/liberty_suppressions.tcl
    # The kit's FF and SS libraries differ in a few XOR and half-adder arcs
    suppress_message STA 1111
    define_corners slow fast
    set slow [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)]
    set fast [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)]
    if {$repair} {
        lappend slow {*}$::env(REPAIR_SLOW_LIBS)
        lappend fast {*}$::env(REPAIR_FAST_LIBS)
    }
    foreach lib $slow {
        read_liberty -corner slow $lib
    }
    foreach lib $fast {
        read_liberty -corner fast $lib
    }
}

# Read the database of the stage before
# Placement and later stages may also swap cells to the repair Vt, whose masters are added once.
proc read_stage {stage} {
    read_db build/flow/$stage/$::design.odb
    if {$stage ne "floorplan"} {
        foreach lef $::env(REPAIR_LEFS) {
            set library [file rootname [file tail $lef]]
            if {[[ord::get_db] findLib $library] eq "NULL"} {
                read_lef -library $lef
            }
        }
    }
    read_corners [expr {$stage ne "floorplan"}]
}

# Every macro instance of the design's memory master
proc memory_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::env(MACRO)} {
            lappend found $inst
        }
    }
    return $found
}

# Stop the run on an error count from a check
proc require {condition message} {
    if {![uplevel 1 [list expr $condition]]} {
        puts "FAIL: $message"
        exit 1
    }
}

# Pins by edge: estimates and weights west, report east, the rest south
proc place_ports {} {
    set west {}
    set east {}
    set south {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[string match chest_* $name] || [string match wt_* $name]} {
            lappend west $name
        } elseif {[string match rpt_* $name]} {
            lappend east $name
        } else {
            lappend south $name
        }
    }
    set_io_pin_constraint -pin_names $west -region left:*
    # Keep the report pins off the stretch of the east edge that memories line, where no register fits near them
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set core [$block getCoreArea]
    set east_top [$core yMax]
    foreach inst [memory_instances] {
        set box [$inst getBBox]
        if {[$box xMax] >= [$core xMax] - $::env(CHANNEL_WIDTH) * $dbu} {
            set east_top [expr {min($east_top, [$box yMin])}]
        }
    }
    set east_top [expr {($east_top - round($::env(MACRO_HALO) * $dbu)) / double($dbu)}]
    set_io_pin_constraint -pin_names $east -region right:[expr {[$core yMin] / double($dbu)}]-$east_top
    set_io_pin_constraint -pin_names $south -region bottom:*
    lassign $::env(PIN_LAYERS) horizontal vertical
    place_pins -hor_layers $horizontal -ver_layers $vertical -min_distance 2 -min_distance_in_tracks
    puts "pins: [llength $west] west, [llength $east] east below [format %.1f $east_top] um, [llength $south] south"
}

proc write_stage {} {
    write_db $::out/$::design.odb
    write_def $::out/$::design.def
}

# Repair setup in functional mode, then hold with the test ports free
# Freed, test_mode opens the reset bypass and the clock gates' test pins, whose paths exist only in scan shift at
# 10 ns, so setup is repaired with both ports held at 0. Hold repair then frees them, so that shift paths get hold
# buffers too. Paths that start at the two ports are false, since every sign-off mode holds them constant.
proc repair_setup_then_hold {tns {hold_margin ""}} {
    if {$hold_margin eq ""} {
        set hold_margin $::env(HOLD_MARGIN)
    }
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $tns
    unset_case_analysis [get_ports test_mode]
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports {test_mode scan_en}]
    repair_timing -hold -hold_margin $hold_margin
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# Clock tree edits after the builder

proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK clk}} {
            lappend sinks $iterm
        }
    }
    return $sinks
}
proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {[string match BUFx* [[$inst getMaster] getName]] && [$inst findITerm A] ne "NULL"} {
                return $inst
            }
        }
    }
    return ""
}
# The net above a clock net's chain of buffers: the clock port's net or a clock gate's output
proc clock_source {net} {
    while {[set driver [clock_driver $net]] ne ""} {
        set net [[$driver findITerm A] getNet]
    }
    return [$net getName]
}
proc clock_leaves {} {
    set leaves {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [clock_driver $net]
        if {$driver eq "" || [llength [clock_sinks $net]] == 0} continue
        lappend leaves [list $net $driver]
    }
    return $leaves
}

proc port_registers {} {
    set clk_regs {}
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
        dict set clk_regs [get_full_name [get_cells -of_objects $pin]] 1
    }
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni {clk hclk}} {
            lappend inputs $port
        }
    }
    set found {}
    foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {![get_property $pin is_port]} {
            set name [get_full_name [get_cells -of_objects $pin]]
            if {[dict exists $clk_regs $name]} {
                dict set found $name 1
            }
        }
    }
    foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set pin [get_property $path startpoint]
        if {![get_property $pin is_port]} {
            set name [get_full_name [get_cells -of_objects $pin]]
            if {[dict exists $clk_regs $name]} {
                dict set found $name 1
            }
        }
    }
    set registers {}
    foreach name [dict keys $found] {
        if {[regexp {^(SDF|DFF)} [get_property [get_cells $name] ref_name]]} {
            lappend registers $name
        }
    }
    return $registers
}
proc clock_arrival {iterm} {
    return [get_property [sta::find_pin [$iterm getName]] arrival_max_rise]
}

# Move port registers far from the mean arrival onto a leaf near it
# Input and output budgets are taken at the mean clock arrival of the registers on port paths. One that the tree
# clocks more than PORT_CLOCK_OFF away takes its clock from the nearest leaf whose sinks arrive within a third of
# that of the mean, within LEAF_REACH of it and of the same clock gate, with at most PORT_LEAF_ADD such moves a
# leaf over both rounds. estimate is the command that updates the parasitics after the moves.
proc balance_port_registers {estimate} {
    set port_regs {}
    foreach name [port_registers] {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
        if {$inst eq "NULL"} {
            set inst [$::block findInst $name]
        }
        require {$inst ne "NULL"} "port register $name not found"
        lappend port_regs $inst
    }
    set limit $::env(PORT_CLOCK_OFF)
    set added [dict create]
    for {set round 1} {$round <= 2} {incr round} {
        set times {}
        foreach inst $port_regs {
            set time [clock_arrival [$inst findITerm CLK]]
            require {$time ne ""} "[$inst getName]: no clock arrival"
            lappend times $time
        }
        set port_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set candidates {}
        foreach leaf [clock_leaves] {
            lassign $leaf net driver
            set sinks [clock_sinks $net]
            set total 0.0
            set count 0
            foreach iterm $sinks {
                set time [clock_arrival $iterm]
                if {$time ne ""} {
                    set total [expr {$total + $time}]
                    incr count
                }
            }
            if {$count == 0} continue
            set mean_here [expr {$total / $count}]
            if {abs($mean_here - $port_mean) <= $limit / 3.0} {
                lappend candidates [list $net [clock_source $net] {*}[$driver getLocation]]
            }
        }
        set moved 0
        foreach inst $port_regs {
            set name [string map {\\ ""} [$inst getName]]
            set time [clock_arrival [$inst findITerm CLK]]
            if {abs($time - $port_mean) <= $limit} continue
            lassign [$inst getLocation] x y
            set source [clock_source [[$inst findITerm CLK] getNet]]
            set best ""
            set best_distance 0
            foreach candidate $candidates {
                lassign $candidate net candidate_source cx cy
                if {$candidate_source ne $source || $net eq [[$inst findITerm CLK] getNet]} continue
                if {[dict exists $added [$net getName]] && [dict get $added [$net getName]] >= $::env(PORT_LEAF_ADD)} continue
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$distance > $::env(LEAF_REACH) * $::dbu} continue
                if {$best eq "" || $distance < $best_distance} {
                    set best $net
                    set best_distance $distance
                }
            }
            if {$best eq ""} {
                puts "clock: $name [format %+.1f [expr {$time - $port_mean}]] ps from the port mean, no leaf to take"
                continue
            }
            set iterm [$inst findITerm CLK]
            set old [[$iterm getNet] getName]
            $iterm disconnect
            $iterm connect $best
            dict incr added [$best getName]
            puts [format "clock: %s %+.1f ps from the port mean, %s -> %s (%.1f um)" $name [expr {$time - $port_mean}] $old [$best getName] [expr {$best_distance / double($::dbu)}]]
            incr moved
        }
        puts "clock: round $round, [llength $port_regs] port registers, mean [format %.1f $port_mean] ps, $moved moved"
        {*}$estimate
        if {$moved == 0} break
    }
}

# Signal and clock pins of an abstract: name -> {layer xMin yMin xMax yMax} in database units, from each pin's first rectangle
proc abstract_pins {lef} {
    set dbu [[ord::get_db_block] getDefUnits]
    require {[file readable $lef]} "abstract $lef cannot be read"
    set handle [open $lef]
    set text [read $handle]
    close $handle
    set pins [dict create]
    set name ""
    foreach line [split $text \n] {
        if {[regexp {^  PIN (\S+)$} $line -> name]} {
            set signal 0
            set layer ""
        } elseif {$name eq ""} {
            continue
        } elseif {[regexp {^  END } $line]} {
            if {$signal} {
                require {[dict exists $pins $name]} "pin $name of $lef has no layer and rectangle"
            }
            set name ""
        } elseif {[regexp {USE (SIGNAL|CLOCK|RESET|ANALOG|TIEOFF|SCAN) ;} $line]} {
            set signal 1
        } elseif {[regexp {^\s+LAYER (\S+) ;} $line -> found]} {
            set layer $found
        } elseif {$signal && $layer ne "" && ![dict exists $pins $name]
                  && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
            dict set pins $name [list $layer {*}[lmap v [list $x0 $y0 $x1 $y1] {expr {round($v * $dbu)}}]]
        }
    }
    require {[dict size $pins] > 0} "no signal pin read from $lef"
    return $pins
}

# Stop the run unless every signal pin of the block stands where the released abstract has it
proc check_released_pins {lef} {
    set released [abstract_pins $lef]
    set placed 0
    set moved {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set bpin [lindex [$bterm getBPins] 0]
        set box [lindex [$bpin getBoxes] 0]
        set here [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        incr placed
        if {![dict exists $released $name] || [dict get $released $name] ne $here} {
            lappend moved $name
        }
    }
    require {$placed == [dict size $released]} "$placed signal pins placed, the released abstract has [dict size $released]"
    require {[llength $moved] == 0} \
        "[llength $moved] pins differ from the released abstract $lef, first [lrange $moved 0 4]"
    puts "pins: all $placed signal pins stand where the released abstract has them"
}
