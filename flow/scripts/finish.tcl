# Shimmy-CSI final reports and layout

source [file dirname [info script]]/common.tcl

set start [clock seconds]
proc elapsed {} {
    return "[expr {[clock seconds] - $::start}] s"
}

read_stage $::env(FINISH_FROM)
source $::env(RC_TCL)

set block [ord::get_db_block]

# Rename inner nets that carry a port's name
# Port buffering leaves the old net with the port's name, and the Verilog writer then joins it to the port.
set renamed 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        $net rename "${name}_driver"
        incr renamed
    }
}
puts "finish: $renamed inner nets renamed away from port names"

# Write the final database before extraction, which drops the router's patches
write_stage
write_verilog -remove_cells $::env(FILL_CELLS) $out/$design.v
puts "finish: database, DEF and netlist written ([elapsed])"

# Extract and read the parasitics at each corner
# The kit has one set of extraction rules, which serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/$design.spef
foreach corner {slow fast} {
    read_spef -corner $corner $out/$design.spef
}
puts "finish: parasitics extracted ([elapsed])"

# Read the constraints after the parasitics
# The port budgets take the register nearest the mean clock arrival, which is chosen as the SDC is read.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# Report slack, clocks and limits at each corner
set handle [open $out/timing.rpt w]
foreach corner {slow fast} {
    puts $handle [format "%-5s setup wns %8.1f ps  tns %10.1f ps  hold wns %8.1f ps  tns %10.1f ps" $corner \
        [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
        [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}
close $handle
sta::redirect_file_append_begin $out/timing.rpt
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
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
puts "finish: reports written ([elapsed])"

# Copy the layer technology with absolute LEF paths
# KLayout reads a technology's LEF paths from the DEF's folder, and a missing LEF only loses the vias with a warning.
set handle [open $::env(KLAYOUT_TECH)]
set technology [read $handle]
close $handle
set lefs ""
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(REPAIR_LEFS) $::env(MACRO_LEF)] {
    append lefs "<lef-files>[file normalize $lef]</lef-files>"
}
regsub {<lef-files>[^<]*</lef-files>} $technology $lefs technology
set handle [open $out/klayout.lyt w]
puts -nonewline $handle $technology
close $handle

# Stream the GDS from the DEF
# The memory has no layout in the kit, so its cell stays an empty abstract.
set env(GDS_ALLOW_EMPTY) "$::env(MACRO)"
exec klayout -zz -rd design_name=$design -rd in_def=$out/$design.def -rd in_files=$::env(CELL_GDS) \
    -rd seal_file= -rd layer_map= -rd tech_file=$out/klayout.lyt -rd out_file=$out/$design.gds \
    -r $::env(FLOW_HOME)/util/def2stream.py >& $out/klayout_gds.log
puts "finish: GDS streamed ([elapsed])"

# Draw the layout picture
set handle [open $out/picture.py w]
puts $handle {import pya
view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
# Show only M2 to M7 and their vias (GDS layers 20 to 75): the cells' base layers and the M8 and M9 supply mesh
# would cover the whole core
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    if not 20 <= properties.source_layer <= 75:
        properties.visible = False
        view.set_layer_properties(layers, properties)
    layers.next()
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(png, 1600, 2400)
}
close $handle
exec klayout -zz -rd gds=$out/$design.gds -rd png=$out/$design.png -r $out/picture.py >& $out/klayout_png.log
puts "finish: picture drawn to $out/$design.png ([elapsed])"

puts [exec head -2 $out/timing.rpt]
puts "finish: done ([elapsed])"
