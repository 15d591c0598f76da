set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/libraries.tcl
source $flow_dir/units.tcl
source $flow_dir/legalize.tcl

read_db $::env(ULC_BUILD)/5_grt_setup.odb
source $flow_dir/settings.tcl
set ::scan_free 1
set ::clock_tree_built 1
read_sdc $::env(ULC_SDC)
set block [ord::get_db_block]
set reports $::env(ULC_BUILD)/reports

# global route parasitics as if extracted
# The hold repair is timed on the parasitics of the global routes, which the previous session
# wrote out, while its own new nets take the placement estimate.
# Timed on the placement estimate, the tree's trunk nets missed the SPEF by up to 70 ps at their
# far ends, and hold at FF went from +1.6 ps after the tree to -54.8 ps on the routed block
# (run 09). Repair on the global routes themselves had not ended its first hold pass after 20
# minutes, and in the session that holds the global routes the SPEF cannot be read back
# (EST-0104). The port clocks are balanced on the routed block only, because any repair after
# that balancing stopped here with the same message.
estimate_parasitics -placement
read_spef -corner slow $::env(ULC_BUILD)/5_grt_setup_slow.spef
read_spef -corner fast $::env(ULC_BUILD)/5_grt_setup_fast.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# hold
# The margin is small, because the buffers crowd the routing. With 15 ps, 3,202 endpoints took
# 3,973 hold buffers where 439 were below zero, the next global route had 503 edges over
# capacity against 3 before, and the detailed router stood at 3,106 markers after eight rounds
# (run 10, first try). The repair stage on the routed block takes the rest.
# The cells that exist before the repair are locked while the hold buffers are legalized.
# Legalized with the rest free, 3,973 hold buffers moved 41,340 cells, and setup fell from -10.8
# to -351.4 ps on the next global route (run 10, first try).
set before {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { lappend before $inst }
}
repair_timing -hold -hold_margin 5 -max_utilization 75
foreach inst $before {
  $inst setPlacementStatus LOCKED
}
legalize $block 1
# Only the cells locked here are freed again. The tap cells are locked from the floorplan on,
# and freed with the rest they were moved by the next legalization (run 11).
foreach inst $before {
  $inst setPlacementStatus PLACED
}
global_connect
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# route
# The earlier session's routes are not kept, so every net is routed again with the same
# settings, and setup and slew are repaired once more on the new routes.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $reports/5_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_design -slew_margin 20
repair_timing -setup -setup_margin 50 -repair_tns 100 -max_utilization 75
global_route -start_incremental
legalize $block 1
global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_grt_congestion_repair.rpt
global_connect
check_placement -verbose
estimate_parasitics -global_routing
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_guides $::env(ULC_BUILD)/5_grt.guide
write_db $::env(ULC_BUILD)/5_grt.odb
