set clk_period 889
set hclk_period 2000

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 27 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
# Functional mode holds scan and test at 0. The flow sets ::scan_free to leave them open, so that
# placement and repair also see the shift paths and fix their hold.
if {!([info exists ::scan_free] && $::scan_free)} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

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

# sample stream
set stream_delay [expr {0.40 * $clk_period}]
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_input_delay {*}$clk_outside -max $stream_delay $stream_inputs
set_input_delay {*}$clk_outside -min 0 $stream_inputs
set_output_delay {*}$clk_outside -max $stream_delay [get_ports s_axis_tready]
set_output_delay {*}$clk_outside -min 0 [get_ports s_axis_tready]

# partial-sum chain
set chain_delay [expr {0.65 * $clk_period}]
set_input_delay {*}$clk_outside -max $chain_delay [get_ports psum_in_*]
set_input_delay {*}$clk_outside -min 0 [get_ports psum_in_*]
set_output_delay {*}$clk_outside -max $chain_delay [get_ports psum_out_*]
set_output_delay {*}$clk_outside -min 0 [get_ports psum_out_*]

# fabric
set bus_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set bus_outputs [get_ports {hreadyout hresp hrdata[*] irq}]
set_input_delay {*}$hclk_outside -max 1000 $bus_inputs
set_input_delay {*}$hclk_outside -min 0 $bus_inputs
set_output_delay {*}$hclk_outside -max 1000 $bus_outputs
set_output_delay {*}$hclk_outside -min 0 $bus_outputs

# scan ports
# Chains 0 to 6 shift on clk and chain 7 on hclk. In this mode scan_en holds scan_out at 0,
# and the ports keep the 40% budget of the shift mode.
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max [expr {0.40 * $clk_period}] $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max [expr {0.40 * $clk_period}] $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs
set_input_delay {*}$hclk_outside -max [expr {0.40 * $hclk_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$hclk_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$hclk_outside -max [expr {0.40 * $hclk_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$hclk_outside -min 0 [get_ports {scan_out[7]}]

# clock crossings
# clk and hclk are asynchronous. Every crossing passes a two-flop synchronizer or a register that
# the handshake holds stable, so the data path is bounded by one clk period and hold is not checked.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# asynchronous resets
# rst_n and hresetn are asserted asynchronously and released through reset synchronizers,
# so their paths get the same one-period bound and no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]
