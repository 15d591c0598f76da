source $platform_dir/setRC.tcl

# the platform leaves M8 and M9 without resistance, which stops the drop analysis (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# parasitic estimates
# Fitted to the SPEF of run 08 over every routed net. Per layer the platform's capacitance is
# 5-17% low on M3 to M7, so global routes take the fitted values and keep the platform's
# resistance, which the long nets matched. Placement trees were 15% short in capacitance and
# 22% in resistance, mostly in length, so the placement estimate is scaled by those ratios.
set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 1.796E-01
set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 1.749E-01
set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 2.047E-01
set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 1.819E-01
set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 1.864E-01
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 1.773E-01
set_wire_rc -signal -resistance 4.14E-02 -capacitance 2.04E-01

# the platform's clock estimate is 51 ohm/um. The global router keeps the tree's upper nets on
# M4 and above, but routes the leaf nets like signals, mostly on M2 and M3.
set_wire_rc -clock -layer M5

set_routing_layers -signal $::env(ULC_MIN_LAYER)-$::env(ULC_MAX_LAYER) -clock M4-$::env(ULC_MAX_LAYER)

# repair fanout ceiling
# The worst slews at sign-off were on lane nets of 53 to 59 loads, whose placement estimate gave
# 55% of the extracted slew (run 08).
set_max_fanout 30 [current_design]

# cells kept from repair
# DFFHQx4 has no scan twin, flops stay LVT, and the rest follows the platform's list. Setup repair
# on global routes took 90 north port flops to SLVT (run 29).
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */ICG* */SDFL* */DFFL* */DFFHQx4* */SDFH*_ASAP7_75t_SL}]

# legalization keeps ULC_DPL_PAD free sites beside every cell, for pin access on M1 and M2
if {[info exists ::env(ULC_DPL_PAD)]} {
  set_placement_padding -global -left $::env(ULC_DPL_PAD) -right $::env(ULC_DPL_PAD)
}
