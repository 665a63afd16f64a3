# Shimmy-CSI hand-off views

source [file dirname [info script]]/common.tcl

set session $::env(VIEW_SESSION)
set final build/flow/final
read_db $final/$design.odb
set ::clock_tree_built 1

# Read one corner's libraries only
# With several corners loaded, a model takes the slow corner's clock-to-output at the fast corner too.
proc read_corner {corner} {
    set libs [dict get [dict create slow [concat $::env(SLOW_LIBS) $::env(REPAIR_SLOW_LIBS)] fast [concat $::env(FAST_LIBS) $::env(REPAIR_FAST_LIBS)]] $corner]
    foreach lib [concat $libs $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
}

# Write the abstract, netlist and parasitics, with the functional constraints as timed
if {$session eq "common"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
    write_verilog -remove_cells $::env(FILL_CELLS) $out/$design.v
    foreach corner {slow fast} {
        file copy -force $final/$design.spef $out/${design}_$corner.spef
    }
    read_corner slow
    read_spef $final/$design.spef
    read_sdc $::env(SDC_FUNC)
    write_sdc -no_timestamp $out/${design}_func.sdc
    puts "views: LEF, netlist, parasitics and functional SDC written to $out"
    exit
}

# Write the scan shift constraints
if {$session eq "shift"} {
    read_corner slow
    read_spef $final/$design.spef
    read_sdc $::env(SDC_SHIFT)
    write_sdc -no_timestamp $out/${design}_shift.sdc
    puts "views: shift SDC written to $out"
    exit
}

# Copy the functional SDC without the port drivers
# The model would otherwise count the clock port's driving cell into every arc.
set handle [open $::env(SDC_FUNC)]
set lines {}
foreach line [split [read $handle] \n] {
    if {![string match "set_driving_cell *" $line]} {
        lappend lines $line
    }
}
close $handle
set handle [open $out/model.sdc w]
puts $handle [join $lines \n]
close $handle

# Write the timing model of this corner
read_corner $session
read_spef $final/$design.spef
read_sdc $out/model.sdc
write_timing_model -library_name ${design}_$session -cell_name $design $out/${design}_$session.lib
puts "views: $session timing model written to $out/${design}_$session.lib"
