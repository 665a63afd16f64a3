# Shimmy-CSI clock tree

source [file dirname [info script]]/common.tcl

set start [clock seconds]
proc elapsed {} {
    return "[expr {[clock seconds] - $::start}] s"
}

read_stage place
read_sdc $::env(SDC_FUNC)

source $::env(RC_TCL)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_dont_use $::env(DONT_USE)

# Report slack at each corner, with the clock tree figures
proc report_corners {file} {
    set handle [open $file w]
    foreach corner {slow fast} {
        puts $handle [format "%-5s setup wns %8.1f ps  tns %10.1f ps  hold wns %8.1f ps  tns %10.1f ps" $corner \
            [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
            [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
    }
    close $handle
    sta::redirect_file_append_begin $file
    report_clock_skew -setup -digits 1
    report_clock_skew -hold -digits 1
    report_clock_latency -digits 1
    sta::redirect_file_end
    puts [exec head -2 $file]
}

# Build the tree with the memories clustered among the flops
# The builder gives block masters a tree of their own, clocked far from the flops, so the memory master is typed as
# a core cell while the tree is built. Dummy loads are left out because the builder finds no physical master for
# them with two corners loaded (CTS-0118).
set memory_master [[ord::get_db] findMaster $::env(MACRO)]
$memory_master setType CORE
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
    -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets -dont_use_dummy_load
$memory_master setType BLOCK
puts "cts: tree built ([elapsed])"

# Give each late memory a clock buffer of its own
# A memory clock pin loads 25 fF, about fifty flops, and the builder counts it as one sink, so a leaf that holds
# one or two memories runs 60 to 106 ps after the flop mean and slows the flops beside them. A memory later than
# MEMORY_CLOCK_LATE takes a buffer of its own beside its leaf driver, fed from that driver's input.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc flop_mean {} {
    set times {}
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
        set time [get_property $pin arrival_max_rise]
        if {$time ne "" && [get_property [get_cells -of_objects $pin] ref_name] ne $::env(MACRO)} {
            lappend times $time
        }
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
set block [ord::get_db_block]
set mean [flop_mean]
set buffer_master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
set own 0
foreach inst [memory_instances] {
    set iterm [$inst findITerm clk]
    set late [expr {[get_property [sta::find_pin [$iterm getName]] arrival_max_rise] - $mean}]
    if {$late <= $::env(MEMORY_CLOCK_LATE)} continue
    set leaf [$iterm getNet]
    set driver ""
    foreach other [$leaf getITerms] {
        if {[$other isOutputSignal]} {
            set driver [$other getInst]
        }
    }
    require {$driver ne "" && [$driver findITerm A] ne "NULL"} "[$inst getName]: no clock buffer drives its clock pin"
    set buffer [odb::dbInst_create $block $buffer_master "clkbuf_memory_$own"]
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "clknet_memory_$own"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $iterm disconnect
    $iterm connect $net
    puts "cts: [string map {\\ ""} [$inst getName]] [format %.1f $late] ps after the flop mean, own buffer clkbuf_memory_$own"
    incr own
}
global_connect
for {set index 0} {$index < $own} {incr index} {
    foreach pin {VDD VSS} {
        require {[[[$block findInst clkbuf_memory_$index] findITerm $pin] getNet] ne "NULL"} "clkbuf_memory_$index/$pin is not connected"
    }
}
puts "cts: $own memories on buffers of their own"

# Split leaves whose sinks lie far from their driver
# The clustering can leave a leaf with sinks over 120 um apart: on one gated leaf of 16 flops the far six had 104 ps
# of clock slew at SS. Sinks farther than LEAF_REACH from the driver are cut into groups no longer than that, and
# each group moves to a new buffer of the driver's master at its centroid, fed from the driver's input. Only flops
# move, and only where two or more of a leaf's four or more sinks are that far.
set dbu [$block getDefUnits]
set reach [expr {$::env(LEAF_REACH) * $dbu}]
set split 0
foreach leaf [clock_leaves] {
    lassign $leaf net driver
    lassign [$driver getLocation] dx dy
    set sinks [clock_sinks $net]
    set far {}
    foreach iterm $sinks {
        set inst [$iterm getInst]
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        if {abs($x - $dx) + abs($y - $dy) > $reach} {
            lappend far $iterm
        }
    }
    if {[llength $sinks] < 4 || [llength $far] < 2} continue
    # Cut the far sinks into groups no longer than LEAF_REACH along their longer side
    set xs {}
    set ys {}
    foreach iterm $far {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set keyed {}
    foreach iterm $far {
        lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
    }
    set groups {}
    set group {}
    set first ""
    foreach entry [lsort -integer -index 0 $keyed] {
        lassign $entry position iterm
        if {$first ne "" && $position - $first > $reach} {
            lappend groups $group
            set group {}
            set first ""
        }
        if {$first eq ""} {
            set first $position
        }
        lappend group $iterm
    }
    lappend groups $group
    set input_net [[$driver findITerm A] getNet]
    foreach group $groups {
        set sx 0
        set sy 0
        foreach iterm $group {
            lassign [[$iterm getInst] getLocation] x y
            incr sx $x
            incr sy $y
        }
        set buffer [odb::dbInst_create $block [$driver getMaster] "clkbuf_split_$split"]
        $buffer setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
        $buffer setPlacementStatus PLACED
        set new_net [odb::dbNet_create $block "clknet_split_$split"]
        $new_net setSigType CLOCK
        [$buffer findITerm A] connect $input_net
        [$buffer findITerm Y] connect $new_net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $new_net
        }
        incr split
    }
    puts "cts: [$net getName]: [llength $far] of [llength $sinks] sinks beyond $::env(LEAF_REACH) um, moved to [llength $groups] new buffers"
}
puts "cts: $split split buffers"
global_connect
detailed_placement

estimate_parasitics -placement
balance_port_registers {estimate_parasitics -placement}

# Report the memory clock arrivals against the core clock's flops
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set flop_times {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set time [get_property $pin arrival_max_rise]
    if {$time ne "" && [get_property [get_cells -of_objects $pin] ref_name] ne $::env(MACRO)} {
        lappend flop_times $time
    }
}
set mean [expr {[tcl::mathop::+ {*}$flop_times] / [llength $flop_times]}]
set handle [open $out/memory_clocks.rpt w]
puts $handle [format "flops %d  arrival %.1f to %.1f ps  mean %.1f ps" [llength $flop_times] \
    [tcl::mathfunc::min {*}$flop_times] [tcl::mathfunc::max {*}$flop_times] $mean]
foreach inst [memory_instances] {
    set time [get_property [sta::find_pin [[$inst findITerm clk] getName]] arrival_max_rise]
    puts $handle [format "%-44s %7.1f ps  %+6.1f ps from the flop mean" [string map {\\ ""} [$inst getName]] $time [expr {$time - $mean}]]
}
close $handle
puts "cts: [exec head -1 $out/memory_clocks.rpt]"

# Time with the built tree
# The SDC is read again so that the port budgets follow the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement
report_corners $out/timing_tree.rpt

# Repair setup and hold at both corners
repair_setup_then_hold 100
puts "cts: repair_timing done ([elapsed])"

# Legalize
detailed_placement
set illegal [catch {check_placement -verbose -report_file_name $out/check_placement.rpt} message]
require {!$illegal} "check_placement: $message"

# Report the repaired tree and slack
estimate_parasitics -placement
report_corners $out/timing.rpt
sta::redirect_file_begin $out/paths.rpt
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min -fields {slew cap fanout}
sta::redirect_file_end
sta::redirect_file_begin $out/area.rpt
report_design_area
report_cell_usage
sta::redirect_file_end
puts [exec head -1 $out/area.rpt]

write_stage
puts "cts: done ([elapsed])"
