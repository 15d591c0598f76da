set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/libraries.tcl
source $flow_dir/units.tcl

read_db $::env(ULC_BUILD)/5_grt.odb
source $flow_dir/settings.tcl
set reports $::env(ULC_BUILD)/reports
file mkdir $reports

# route
# The seed is pinned so that a run repeats exactly. ULC_DRT_ITERS bounds the rounds, so that a
# database is written even where the last markers are left to the repair stage.
detailed_route -output_drc $reports/5_route_drc.rpt -output_maze $::env(ULC_BUILD)/5_route_maze.log \
  -droute_end_iter $::env(ULC_DRT_ITERS) -or_seed 42 -drc_report_iter_step 8 -verbose 1
check_antennas -report_file $reports/5_route_antennas.rpt
write_db $::env(ULC_BUILD)/5_route.odb
