# Shimmy-CSI functional mode

# Core clock
create_clock -name clk -period 1000 [get_ports clk]

# Fabric clock
create_clock -name hclk -period 4000 [get_ports hclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Functional mode: scan off, reset synchronizers in use
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The memory has only a typical view, so it is derated by 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Channel estimates, west edge
set chest_in [get_ports {chest_valid chest_data[*] chest_tag[*]}]
set_input_delay {*}$core -max 650 $chest_in
set_input_delay {*}$core -min 0 $chest_in
set_output_delay {*}$core -max 650 [get_ports chest_ready]
set_output_delay {*}$core -min 0 [get_ports chest_ready]

# Combining weights, west edge
set wt_in [get_ports {wt_valid wt_data[*] wt_last}]
set_input_delay {*}$core -max 500 $wt_in
set_input_delay {*}$core -min 0 $wt_in
set_output_delay {*}$core -max 500 [get_ports wt_ready]
set_output_delay {*}$core -min 0 [get_ports wt_ready]

# Report stream, east edge
set rpt_out [get_ports {rpt_valid rpt_data[*] rpt_last}]
set_input_delay {*}$core -max 450 [get_ports rpt_ready]
set_input_delay {*}$core -min 0 [get_ports rpt_ready]
set_output_delay {*}$core -max 450 $rpt_out
set_output_delay {*}$core -min 0 $rpt_out

# AHB-Lite slave and interrupt, south edge
set ahb_in [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_out [get_ports {hrdata[*] hreadyout hresp irq}]
set_input_delay {*}$fabric -max 1600 $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in
set_output_delay {*}$fabric -max 1600 $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out

# Test ports at half the period of their chain's clock
set test_in [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set test_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 500 $test_in
set_input_delay {*}$core -min 0 $test_in
set_output_delay {*}$core -max 500 $test_out
set_output_delay {*}$core -min 0 $test_out
set_input_delay {*}$fabric -max 2000 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max 2000 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[7]}]

# Asynchronous resets
# rst_n and hresetn feed only their reset synchronizers and the bus outputs that the reset forces. They are timed as
# ordinary inputs of their own clocks, with half a period from outside, which bounds the path into the first stage.
set_input_delay {*}$core -max 500 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$fabric -max 2000 [get_ports hresetn]
set_input_delay {*}$fabric -min 0 [get_ports hresetn]

# Crossings between clk and hclk
# Every crossing is a request, acknowledge or held data word qualified by a two-flop synchronizer in the bridge, so it is bounded to one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Same bound from the fabric side.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# No hold check across the asynchronous clocks, since the synchronizers sample at any phase.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# Same from the fabric side.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
