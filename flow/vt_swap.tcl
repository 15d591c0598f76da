set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/libraries.tcl
source $flow_dir/units.tcl

read_db $::env(ULC_BUILD)/5_eco.odb
source $flow_dir/settings.tcl
set ::clock_tree_built 1
read_sdc $::env(ULC_SDC)
set block [ord::get_db_block]

# The repair stage's new route moves setup by tens of picoseconds (run 13), so the last setup
# misses are taken on the SPEF of that route by Vt swaps alone. The LVT and SLVT cells share
# their footprints and pin shapes, so no wire changes and the SPEF stays valid. Without global
# routes in the session, the first cell swap stopped in the global router's callback (segfault),
# so the routes are built first and only serve that callback.
global_route -congestion_iterations 0 -allow_congestion
estimate_parasitics -placement
read_spef -corner slow $::env(ULC_BUILD)/5_eco.spef
read_spef -corner fast $::env(ULC_BUILD)/5_eco.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# flops stay LVT
set_dont_use [get_lib_cells */SDFH*_ASAP7_75t_SL]

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
repair_timing -setup -setup_margin 5 -sequence vt_swap
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# only masters may change
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} { error "vt swap: new cell $name" }
  set master [[$inst getMaster] getName]
  if {[dict get $before $name] eq $master} continue
  if {[regsub {_ASAP7_75t_(L|SL)$} [dict get $before $name] {}] ne [regsub {_ASAP7_75t_(L|SL)$} $master {}]} {
    error "vt swap: $name changed from [dict get $before $name] to $master"
  }
  puts "vt swap: $name [dict get $before $name] to $master"
  incr swapped
}
if {[dict size $before] != [llength [$block getInsts]]} { error "vt swap: cells were removed" }
puts "vt swap: $swapped cells"

# The global router's callback drops the wires of every net on a swapped cell (run 15), so
# those nets are routed again.
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "vt swap: $unrouted nets without wires"
if {$unrouted} {
  detailed_route -output_drc $::env(ULC_BUILD)/reports/5_vt_drc.rpt -droute_end_iter $::env(ULC_DRT_ITERS) \
    -or_seed 42 -verbose 1
}
write_db $::env(ULC_BUILD)/5_vt.odb
