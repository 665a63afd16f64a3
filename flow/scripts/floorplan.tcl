# Shimmy-CSI floorplan

source [file dirname [info script]]/common.tcl

read_views
read_corners
read_verilog build/flow/synth/$design.synth.v
link_design $design
read_sdc $::env(SDC_FUNC)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Add up cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]

# Rows are 0.270 um and M4 tracks 0.144 um, so 2.16 um holds both; sites and M5 tracks share 0.432 um
set x_grid 0.432
set y_grid 2.16

# Outline: fixed at RTL freeze as constants of the flow (DIE_AREA and CORE_AREA), with the utilization reported
lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]
puts [format "floorplan: starting utilization %.1f%% of the core (cells and memories)" \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA)
source $::env(TRACKS_TCL)

# Choose the arrangement by core height
if {$core_height >= $::env(TALL_CORE_MIN)} {
    set arrangement A
} else {
    set arrangement B
}
puts "floorplan: arrangement $arrangement (core height [format %.2f $core_height] um, threshold $::env(TALL_CORE_MIN) um)"

# Group the memories by the unit that holds them
set unit_of {}
set handle [open build/flow/synth/units.txt]
foreach line [split [read $handle] \n] {
    if {[llength $line] == 2} {
        dict set unit_of [lindex $line 0] [lindex $line 1]
    }
}
close $handle
set groups [dict create csi_snapshot_store {} csi_beam_buffer {} csi_coef_cube {}]
foreach inst [memory_instances] {
    set name [string map {\\ ""} [$inst getName]]
    set unit [dict get $unit_of [lindex [split $name ./] 0]]
    dict lappend groups $unit $inst
}
proc by_name {insts} {
    set pairs {}
    foreach inst $insts {
        lappend pairs [list [string map {\\ ""} [$inst getName]] $inst]
    }
    set sorted {}
    foreach pair [lsort -dictionary -index 0 $pairs] {
        lappend sorted [lindex $pair 1]
    }
    return $sorted
}
set store [by_name [dict get $groups csi_snapshot_store]]
set buffer [concat [by_name [dict get $groups csi_beam_buffer]] [by_name [dict get $groups csi_coef_cube]]]
require {[llength $store] == 16} "snapshot store has [llength $store] memories, expected 16"
require {[llength $buffer] == 6} "beam buffer and cube have [llength $buffer] memories, expected 6"

# Put the two halves of every bank in separate column pairs
set halves [list {} {}]
set index 0
foreach inst $store {
    lset halves [expr {$index % 2}] [concat [lindex $halves [expr {$index % 2}]] [list $inst]]
    incr index
}
set store [concat {*}$halves]

set macro_width 16.72
set macro_height 84.0
set macro_pitch [expr {39 * $y_grid}]
set channel $::env(CHANNEL_WIDTH)
set site_width 0.054
set core_x $core_x0
set core_y $core_y0
set core_top $core_y1
set core_right $core_x1

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}
proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# Place a column of memories, from the bottom up
proc place_column {insts x y_bottom orientation} {
    set y $y_bottom
    foreach inst $insts {
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        $inst setPlacementStatus FIRM
        set y [expr {$y + $::macro_pitch}]
    }
}

set placed_columns {}
if {$arrangement eq "A"} {
    # Four store columns of four from the south edge, pins facing channels A and B
    set x [snap_up [expr {$core_x + $::env(STRIP_WIDTH)}] $site_width]
    foreach column {0 1 2 3} orientation {MY R0 MY R0} {
        place_column [lrange $store [expr {4 * $column}] [expr {4 * $column + 3}]] $x $core_y $orientation
        lappend placed_columns [list store$column $x $orientation]
        if {$column % 2 == 0} {
            set x [snap_up [expr {$x + $macro_width + $channel}] $site_width]
        } else {
            set x [snap_up [expr {$x + $macro_width}] $site_width]
        }
    }

    # Beam buffer and cube, two columns of three in the north-east corner
    set east_x [snap_down [expr {$core_right - $macro_width}] $site_width]
    set west_x [snap_down [expr {$east_x - $channel - $macro_width}] $site_width]
    set bottom [snap_down [expr {$core_top - 2 * $macro_pitch - $macro_height}] $y_grid]
    place_column [lrange $buffer 0 2] $west_x $bottom MY
    place_column [lrange $buffer 3 5] $east_x $bottom R0
    lappend placed_columns [list buffer0 $west_x MY] [list buffer1 $east_x R0]
} else {
    # Eight columns of three along the north edge, in pairs around 16 um channels
    # Each store half fills one column pair and shares the middle pair, whose two free slots are at the bottom.
    lassign $halves upper lower
    set columns [list [lrange $upper 0 2] [lrange $upper 3 5] [lrange $upper 6 7] [lrange $lower 0 1] \
        [lrange $lower 2 4] [lrange $lower 5 7] [lrange $buffer 0 2] [lrange $buffer 3 5]]
    set bottom [snap_down [expr {$core_top - 2 * $macro_pitch - $macro_height}] $y_grid]
    set pair_width [expr {2 * $macro_width + $channel}]
    set x [snap_down [expr {$core_right - 4 * $pair_width - $site_width}] $site_width]
    require {$x - $core_x >= $::env(STRIP_WIDTH)} "arrangement B leaves [format %.2f [expr {$x - $core_x}]] um at the west edge"
    foreach column {0 1 2 3 4 5 6 7} members $columns {
        set orientation [expr {$column % 2 == 0 ? "MY" : "R0"}]
        place_column $members $x [expr {$bottom + (3 - [llength $members]) * $macro_pitch}] $orientation
        lappend placed_columns [list column$column $x $orientation]
        if {$column % 2 == 0} {
            set x [snap_up [expr {$x + $macro_width + $channel}] $site_width]
        } else {
            set x [snap_up [expr {$x + $macro_width}] $site_width]
        }
    }
}

# Record the memory placement
set handle [open $out/macros.rpt w]
puts $handle "arrangement $arrangement"
puts $handle [format "core %.3f %.3f %.3f %.3f" $core_x $core_y $core_right $core_top]
foreach inst [memory_instances] {
    lassign [$inst getLocation] x y
    puts $handle [format "%-44s %9.3f %9.3f %s" [string map {\\ ""} [$inst getName]] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
}
close $handle

# Cut rows at the memories and insert taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $::env(MACRO_HALO_X) -halo_width_y $::env(MACRO_HALO)

# Swap plain flops for scan flops, except in the synchronizers
set sync_paths {}
set handle [open build/flow/synth/synchronizers.txt]
foreach line [split [read $handle] \n] {
    if {$line ne ""} {
        lappend sync_paths $line
    }
}
close $handle

set scan_bterm [$block findBTerm scan_en]
set scan_net [$scan_bterm getNet]
if {$scan_net eq "NULL"} {
    set scan_net [odb::dbNet_create $block scan_en]
    $scan_bterm connect $scan_net
}

set flops {}
set kept 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx\d_ASAP7_75t_([LR])$} [[$inst getMaster] getName] -> flavour]} continue
    set name [string map {\\ ""} [$inst getName]]
    set synchronizer 0
    foreach path $sync_paths {
        if {[string first "$path." $name] == 0 || [string first "$path/" $name] == 0} {
            set synchronizer 1
        }
    }
    if {$synchronizer} {
        incr kept
    } else {
        lappend flops [list $inst $flavour]
    }
}
foreach entry $flops {
    lassign $entry inst flavour
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_net
}
puts "floorplan: [llength $flops] flops swapped to SDFHx1, $kept synchronizer flops kept plain"
require {$kept > 0} "no synchronizer flops found"

# Place the pins by edge
place_ports

# Report the utilization after the swap
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set handle [open $out/floorplan.rpt w]
puts $handle [format "arrangement          %s" $arrangement]
puts $handle [format "core_width_um        %.3f" $core_width]
puts $handle [format "core_height_um       %.3f" $core_height]
puts $handle [format "core_area_um2        %.1f" [expr {$core_width * $core_height}]]
puts $handle [format "macro_area_um2       %.1f" $macro_area]
puts $handle [format "cell_area_um2        %.1f" $cell_area]
puts $handle [format "utilization_pct      %.1f" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $handle [format "scan_flops           %d" [llength $flops]]
puts $handle [format "synchronizer_flops   %d" $kept]
close $handle
puts [exec cat $out/floorplan.rpt]

write_stage
