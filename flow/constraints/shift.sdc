# Shimmy-CSI scan shift mode

# Tester clocks at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Shift mode: scan enabled, clock gates open, reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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

# Tester budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Ports timed to hclk: AHB-Lite, interrupt and the fabric chain
set fabric_in [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready scan_in[7]}]
set fabric_out [get_ports {hrdata[*] hreadyout hresp irq scan_out[7]}]
set_input_delay {*}$fabric -max 4000 $fabric_in
set_input_delay {*}$fabric -min 0 $fabric_in
set_output_delay {*}$fabric -max 4000 $fabric_out
set_output_delay {*}$fabric -min 0 $fabric_out

# Every other port timed to clk
set skipped {clk hclk rst_n hresetn}
foreach port $fabric_in {
    lappend skipped [get_full_name $port]
}
set core_in {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $skipped} {
        lappend core_in $port
    }
}
set core_out [get_ports {chest_ready wt_ready rpt_valid rpt_data[*] rpt_last scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out

# Asynchronous resets
# With the synchronizers bypassed, the tester drives rst_n and hresetn as ordinary inputs of their own clocks, timed like every other port.
set_input_delay {*}$core -max 4000 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$fabric -max 4000 [get_ports hresetn]
set_input_delay {*}$fabric -min 0 [get_ports hresetn]

# Crossings between clk and hclk
# The tester clocks are unrelated, and every functional crossing is bounded as in functional mode.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Same bound from the fabric side.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# No hold check across the unrelated clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# Same from the fabric side.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
