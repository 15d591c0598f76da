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
# Cells are padded by ULC_GPL_PAD sites on each side. The target density lies above every fenced
# region's padded density (register file about 0.61, lanes about 0.70 at two sites), or the placer
# never reaches its overflow target: at 0.55 it stopped at an overflow of 0.19 and either packed
# the ends of the north lane region to 95-100% (no padding) or left empty diamonds in the regions.
global_placement -timing_driven -routability_driven -density 0.75 \
  -pad_left $::env(ULC_GPL_PAD) -pad_right $::env(ULC_GPL_PAD)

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
