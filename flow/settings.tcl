source $platform_dir/setRC.tcl

# the platform leaves M8 and M9 without resistance, which stops the drop analysis (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# the platform's clock estimate is 51 ohm/um. The tree is routed on M5 and above.
set_wire_rc -clock -layer M5

set_routing_layers -signal $::env(ULC_MIN_LAYER)-$::env(ULC_MAX_LAYER) -clock M4-$::env(ULC_MAX_LAYER)

# cells kept from repair
# DFFHQx4 has no scan twin, and the rest follows the platform's list.
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */ICG* */SDFL* */DFFL* */DFFHQx4*}]

# legalization keeps ULC_DPL_PAD free sites beside every cell, for pin access on M1 and M2
if {[info exists ::env(ULC_DPL_PAD)]} {
  set_placement_padding -global -left $::env(ULC_DPL_PAD) -right $::env(ULC_DPL_PAD)
}
