set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/libraries.tcl
source $flow_dir/units.tcl

# stage database
# Stages from the clock tree on are timed with propagated clocks, the global route with its own
# parasitic estimate, and routed ones on the SPEF that the extraction stage wrote. Extraction in
# this session read +109.6 ps of setup slack where the same SPEF read back gave -109.0 (run 08).
set stage [expr {[info exists ::env(ULC_STAGE)] ? $::env(ULC_STAGE) : "4_place"}]
read_db $::env(ULC_BUILD)/$stage.odb
source $flow_dir/settings.tcl
set ::clock_tree_built [expr {$stage ne "4_place"}]
read_sdc $::env(ULC_SDC)
if {$stage in {5_route 5_eco 5_slew 5_vt} || [string match 6_* $stage]} {
  set spef $::env(ULC_BUILD)/[expr {[string match 6_* $stage] ? $::env(ULC_FINAL_SOURCE) : $stage}].spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
} elseif {[string match 5_grt* $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]
set reports $::env(ULC_BUILD)/reports
file mkdir $reports

# A search frees the paths of the one before, so each slack is read right away.
proc worst_ps {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} { return "none" }
  return [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]]
}

# whole block
set summary [open $reports/${stage}_summary.txt w]
foreach corner {slow fast} {
  set setup [worst_ps -path_delay max -scenes $corner]
  set hold [worst_ps -path_delay min -scenes $corner]
  puts $summary "$corner: worst setup slack $setup ps, worst hold slack $hold ps"
}
sta::redirect_string_begin
report_tns -max -digits 1
puts $summary "setup [string trim [sta::redirect_string_end]] ps, both corners"
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/$stage.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 >> $reports/$stage.rpt

# read ports
# The read-port paths end at the lane weight registers, which are the lane flops that the register
# file flops reach at their data pins, since the scan chains also run from the register file into
# the lanes. Their worst paths start either at a register file entry or at the lane's registered
# read address, whose select fans out over the whole mux.
set rf_flops {}
set lane_flops {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {[in_unit $name rf]} {
    lappend rf_flops $cell
  } elseif {[unit_index $name lane] >= 0} {
    lappend lane_flops $cell
  }
}
set weight_pins {}
foreach path [find_timing_paths -from $rf_flops -to $lane_flops -path_delay max -endpoint_path_count 1 -group_path_count 100000] {
  set pin [get_full_name [$path pin]]
  if {[string match */D $pin]} { lappend weight_pins $pin }
}
set weight_pins [get_pins $weight_pins]
puts $summary "read ports: [llength $rf_flops] register file flops feed [llength $weight_pins] lane weight register pins"
foreach corner {slow fast} {
  set setup [worst_ps -to $weight_pins -path_delay max -scenes $corner]
  set hold [worst_ps -to $weight_pins -path_delay min -scenes $corner]
  set entries [worst_ps -from $rf_flops -to $weight_pins -path_delay max -scenes $corner]
  puts $summary "read ports $corner: worst setup slack $setup ps (from entries $entries ps), worst hold slack $hold ps"
}
report_checks -to $weight_pins -path_delay max -scenes slow -fields {slew cap fanout} -digits 1 >> $reports/$stage.rpt
report_checks -to $weight_pins -path_delay max -scenes fast -digits 1 >> $reports/$stage.rpt
report_checks -to $weight_pins -path_delay min -scenes fast -digits 1 >> $reports/$stage.rpt

# cells
set counts {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDFH} $master]} { dict incr counts scan_flops }
  if {[regexp {_SL$} $master]} { dict incr counts slvt }
  if {![[$inst getMaster] isBlock] && ![string match TAPCELL* $master]} { dict incr counts cells }
}
puts $summary "cells [dict get $counts cells], scan flops [dict get $counts scan_flops], SLVT [format %.1f [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]%"

# static drop
# An estimate before the clock tree, at the slow corner and the tool's default activity, with
# the SRAMs at their planned power and supply entering on a 40 um bump lattice.
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64  { set_pdnsim_inst_power -inst [$inst getName] -power 0.003 }
    fakeram_256x128 { set_pdnsim_inst_power -inst [$inst getName] -power 0.005 }
  }
}
set supply 0.63
set_pdnsim_net_voltage -net VDD -voltage $supply -corner slow
set_pdnsim_net_voltage -net VSS -voltage 0.0 -corner slow
set_pdnsim_source_settings -bump_dx 40 -bump_dy 40 -bump_size 16
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -source_type BUMPS -voltage_file $reports/${stage}_$net.csv
  set worst 0.0
  set file [open $reports/${stage}_$net.csv]
  while {[gets $file line] >= 0} {
    set voltage [lindex [split $line ,] end]
    if {![string is double -strict $voltage]} continue
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    set worst [expr {max($worst, $drop)}]
  }
  close $file
  puts $summary [format "static drop %s: %.1f mV, %.2f%% of %.2f V (estimate)" $net [expr {1000 * $worst}] [expr {100 * $worst / $supply}] $supply]
}
close $summary
