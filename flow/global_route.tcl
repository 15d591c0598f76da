set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/libraries.tcl
source $flow_dir/units.tcl
source $flow_dir/legalize.tcl

read_db $::env(ULC_BUILD)/5_cts.odb
source $flow_dir/settings.tcl
set ::scan_free 1
set ::clock_tree_built 1
read_sdc $::env(ULC_SDC)
set block [ord::get_db_block]
set reports $::env(ULC_BUILD)/reports
file mkdir $reports

# capacity
# The platform's own reserve on every layer. A larger one on M2 and M3 doubled the overflow.
set_global_routing_layer_adjustment M2-M7 0.25

# route
# About a hundred edges over capacity are left to the detailed router rather than to many more
# rip-up rounds, which cost over a minute each here. The report lists them.
global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $reports/5_grt_congestion_setup.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair on routed parasitics
# Global routes missed the extracted load slew by 16% on nets of 31 loads and more, and the worst
# lane paths by about 50 ps even with the fitted capacitance (run 08).
repair_design -slew_margin 20
repair_timing -setup -setup_margin 50 -repair_tns 100 -max_utilization 75
global_route -start_incremental
legalize $block 1
global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_grt_congestion_repair.rpt
global_connect
estimate_parasitics -global_routing -spef_file $::env(ULC_BUILD)/5_grt_setup.spef
write_db $::env(ULC_BUILD)/5_grt_setup.odb
