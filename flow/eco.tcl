set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/libraries.tcl
source $flow_dir/units.tcl
source $flow_dir/legalize.tcl

read_db $::env(ULC_BUILD)/5_route.odb
source $flow_dir/settings.tcl
set ::scan_free 1
set ::clock_tree_built 1
read_sdc $::env(ULC_SDC)
set block [ord::get_db_block]
set reports $::env(ULC_BUILD)/reports

# routed parasitics
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair
# Cells that exist before the repair are locked around legalization, so that only new and
# resized cells move. Every net whose pins changed loses its wires and is routed again.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
repair_timing -setup -repair_tns 100 -max_utilization 75
repair_timing -hold -hold_margin 5 -max_utilization 75
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
legalize $block 1
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set touched [$net getName] $net }
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental -allow_congestion
detailed_route -output_drc $reports/5_eco_drc.rpt \
  -droute_end_iter 64 -or_seed 42 -verbose 1
global_connect
write_db $::env(ULC_BUILD)/5_eco.odb
