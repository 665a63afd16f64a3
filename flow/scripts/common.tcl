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
    set_io_pin_constraint -pin_names $east -region right:*
    set_io_pin_constraint -pin_names $south -region bottom:*
    lassign $::env(PIN_LAYERS) horizontal vertical
    place_pins -hor_layers $horizontal -ver_layers $vertical -min_distance 2 -min_distance_in_tracks
    puts "pins: [llength $west] west, [llength $east] east, [llength $south] south"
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
