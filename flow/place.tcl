set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/libraries.tcl
source $flow_dir/units.tcl
source $flow_dir/legalize.tcl

read_db $::env(ULC_BUILD)/3_pdn.odb
source $flow_dir/settings.tcl
set ::scan_free 1
read_sdc $::env(ULC_SDC)
set block [ord::get_db_block]

# global placement
# The target density lies a little above the cells' share of the free area, so that the placer
# spreads the register file and lane regions evenly instead of packing their middle.
global_placement -timing_driven -routability_driven -density 0.55

# scan chains
source $flow_dir/scan_stitch.tcl

# repair
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup -repair_tns 100 -max_utilization 75

# legalization
legalize $block

# Legalization carries some cells far out of the fences, so timing is repaired once more.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_utilization 75
legalize $block
global_connect
optimize_mirroring
check_placement -verbose
write_db $::env(ULC_BUILD)/4_place.odb

# picture
# Standard cells are drawn only at 0.25 um a pixel or finer, so the picture is halved afterwards.
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(ULC_BUILD)/4_place_full.png
exec python3 $flow_dir/picture.py $::env(ULC_BUILD)/4_place_full.png $::env(ULC_BUILD)/4_place.png
