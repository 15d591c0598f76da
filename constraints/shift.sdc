set shift_period 10000

# clocks
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name hclk -period $shift_period [get_ports hclk]
set_clock_uncertainty -setup 27 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
# Shift mode holds scan and test at 1, and both resets inactive so that scan controls every flop.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports hresetn]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM Liberty has a typical view only, so its arcs carry twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]
set port_delay [expr {0.40 * $shift_period}]

# compute clock ports
set clk_inputs [get_ports {rst_n s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser psum_in_*
  scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_outputs [get_ports {s_axis_tready psum_out_*
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max $port_delay $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max $port_delay $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# fabric clock ports
set hclk_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready scan_in[7]}]
set hclk_outputs [get_ports {hreadyout hresp hrdata[*] irq scan_out[7]}]
set_input_delay {*}$hclk_outside -max $port_delay $hclk_inputs
set_input_delay {*}$hclk_outside -min 0 $hclk_inputs
set_output_delay {*}$hclk_outside -max $port_delay $hclk_outputs
set_output_delay {*}$hclk_outside -min 0 $hclk_outputs

# clock crossings
# No chain mixes clocks, and the functional crossings keep their synchronizers in shift mode,
# so crossing paths are bounded by one shift period and hold is not checked.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
