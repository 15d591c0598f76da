set eco_dir [file dirname [file normalize [info script]]]
set flow_dir [file normalize $eco_dir/../flow]
source $flow_dir/libraries.tcl
source $flow_dir/units.tcl
source $flow_dir/port_clock.tcl

# The parasitics come before the constraints, because the SDC picks the port budgets' reference
# register by its arrival when it is read. Read the other way round, run 23's routed block timed
# its port paths at +14.9 ps against +7.5 ps on the same SPEF.
set stage $::env(ULC_STAGE)
read_db $::env(ULC_ECO_DATABASE)
source $flow_dir/settings.tcl
read_spef -corner slow $::env(ULC_ECO_SPEF)
read_spef -corner fast $::env(ULC_ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ULC_SDC)
set block [ord::get_db_block]
set reports [file dirname $::env(ULC_ECO_SUMMARY)]
file mkdir $reports

proc worst_ps {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} { return "none" }
  return [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]]
}

# whole block
set summary [open $::env(ULC_ECO_SUMMARY) w]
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

# sinks of the changed clock nets
if {[info exists ::env(ULC_ECO_NETS)]} {
  set sinks {}
  set names [open $::env(ULC_ECO_NETS)]
  foreach name [split [string trim [read $names]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend sinks [get_cells [[$iterm getInst] getName]] }
    }
  }
  close $names
  puts $summary "changed clock nets: [llength $sinks] sinks"
  foreach corner {slow fast} {
    set launch [worst_ps -from $sinks -path_delay max -scenes $corner]
    set capture [worst_ps -to $sinks -path_delay max -scenes $corner]
    set launch_hold [worst_ps -from $sinks -path_delay min -scenes $corner]
    set capture_hold [worst_ps -to $sinks -path_delay min -scenes $corner]
    puts $summary "changed clock nets $corner: setup $launch ps launched, $capture ps captured; hold $launch_hold ps launched, $capture_hold ps captured"
  }
}

# port registers' clock arrival at SS, one line a register
set arrivals [open $reports/${stage}_port_clock.txt w]
set values {}
foreach pin [port_registers clk] {
  set arrival [arrival_ps $pin]
  lappend values $arrival
  puts $arrivals [format "%s %.1f" [get_full_name $pin] $arrival]
}
close $arrivals
set values [lsort -real $values]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
puts $summary [format "port registers: %d, clock arrival at SS mean %.1f ps, from %.1f to %.1f ps" [llength $values] \
  $mean [lindex $values 0] [lindex $values end]]

# cells
set counts {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master] || [string match *FILLER* $master]} continue
  dict incr counts cells
  if {[regexp {^SDFH} $master]} { dict incr counts scan_flops }
  if {[regexp {^SDFH.*_SL$} $master]} { dict incr counts slvt_flops }
  if {[regexp {_SL$} $master]} { dict incr counts slvt }
}
puts $summary [format "cells %d, scan flops %d (%d SLVT), SLVT %.1f%%" [dict get $counts cells] [dict get $counts scan_flops] \
  [expr {[dict exists $counts slvt_flops] ? [dict get $counts slvt_flops] : 0}] [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
close $summary
