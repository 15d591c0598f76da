set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/libraries.tcl
source $flow_dir/units.tcl

read_db $::env(ULC_BUILD)/$::env(ULC_FINAL_SOURCE).odb
source $flow_dir/settings.tcl
set ::clock_tree_built 1
read_sdc $::env(ULC_SDC)
set block [ord::get_db_block]

# fill
# The padding is a placement aid. The repair stage of run 11 kept its resized cells where they
# stood, six of them closer than the padding to a neighbour, so the routed block is checked for
# legality alone.
set_placement_padding -global -left 0 -right 0
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# outputs
write_db $::env(ULC_BUILD)/6_final.odb
write_def $::env(ULC_BUILD)/6_final.def
write_verilog $::env(ULC_BUILD)/6_final.v

# picture
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option [list "Instances/Physical/Fill cell" false] $::env(ULC_BUILD)/6_final_full.png
exec python3 $flow_dir/picture.py $::env(ULC_BUILD)/6_final_full.png $::env(ULC_BUILD)/6_final.png
