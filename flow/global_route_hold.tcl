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
# Before routing, hold is repaired here only. Endpoints with less than 10 ps on these
# parasitics lost up to 7.5 ps on the routed block's SPEF at the 1st percentile (run 17), and
# with a margin of 10 ps hold went from +0.2 ps after this stage to -7.5 ps on the routed block
# (run 19), so the margin is 15 ps. With the unbalanced tree of run 10, a
# margin of 15 ps took 3,973 hold buffers and the next global route had 503 edges over capacity.
# The cells that exist before the repair are locked while the hold buffers are legalized.
# Legalized with the rest free, 3,973 hold buffers moved 41,340 cells, and setup fell from -10.8
# to -351.4 ps on the next global route (run 10, first try).
# The kit's hold buffers (HB1xp67 to HB4xp67), which the platform's list keeps from use, are
# freed for these repairs, since a BUFx2 gave about half their delay and 4,254 of them stood on
# the final database of run 17.
set hold_cells [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
unset_dont_use $hold_cells
set before {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { lappend before $inst }
}
repair_timing -hold -hold_margin 15 -max_utilization 75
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
set_dont_use $hold_cells
repair_design -slew_margin 20
repair_timing -setup -setup_margin 50 -repair_tns 100 -max_utilization 75

# hold once more
# The new routes and the setup repair took hold at FF from +10.0 to -1.3 ps (run 19), so the
# endpoints below the margin are repaired again on these routes.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 15 -max_utilization 75
set_dont_use $hold_cells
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
