set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/libraries.tcl
source $flow_dir/units.tcl
source $flow_dir/legalize.tcl
source $flow_dir/port_clock.tcl

read_db $::env(ULC_BUILD)/5_route.odb
source $flow_dir/settings.tcl
set ::scan_free 1
set ::clock_tree_built 1
read_sdc $::env(ULC_SDC)
set block [ord::get_db_block]
set reports $::env(ULC_BUILD)/reports

# routed parasitics
# Nets that the repair changes are timed on placement estimates, and all others on the SPEF of
# each corner. With global routes loaded, fresh or incremental, repair_timing stopped with RSZ-0074
# on nets whose routes missed some pins, so none are loaded until the edits are done.
estimate_parasitics -placement
read_spef -corner slow $::env(ULC_BUILD)/5_route.spef
read_spef -corner fast $::env(ULC_BUILD)/5_route.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Cells that exist before the repair are locked around legalization, so that only new and
# resized cells move. Every net whose pins changed loses its wires and is routed again, and so
# does every net whose set of pins changed, since repair_timing also swaps pins and the port
# clock balancing moves clock pins.
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

# port clocks on the SPEF
# Groups within 30 ps of the mean are left alone, which keeps 14 ps of the bar of 5% of the
# period. With 20 ps, run 20's routed block lost its wires to groups 24 ps late.
set ::port_clock_stage eco
balance_port_clocks $block clk 30 5 0 mean
set port_clock_nets $::port_clock_nets
read_sdc $::env(ULC_SDC)

# repair
# The flow's SPEF of run 20's final database gave every slew that sign-off read on its own, to
# 0.001 ps, so the slew margin here is small. With 20%, four nets between 256 and 304 ps sent
# that run's routed block through the full repair and a new route, on whose wires 12 pins went
# over the limit. The new route of the signal nets after the repair cost the worst setup path
# 26 ps and the worst hold path 16 ps in run 13, so the timing margins cover that.
repair_design -slew_margin 5

# a routed block that meets timing keeps its wires
# Setup needs no margin here, since the Vt swaps that follow change no wire, and a miss within
# their margin of 20 ps is left to them. Run 27's routed block missed setup by up to 16.5 ps on
# chain inputs alone, each behind two hold buffers that the Vt swap stage takes to SLVT, and the
# full repair of that block stopped with a segfault in the resizer's buffer removal. Sign-off
# read hold 0.9 ps above this stage's SPEF at FF (run 17), and 2 ps are kept.
proc worst_slack_ps {delay scene} {
  set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}
set unchanged [expr {![llength $port_clock_nets] && [llength [$block getInsts]] == [dict size $before]}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    set unchanged 0
    break
  }
}
set setup [worst_slack_ps max slow]
set hold [worst_slack_ps min fast]
puts [format "eco: worst setup %.1f ps at SS, worst hold %.1f ps at FF, slew and port clocks %s" $setup $hold \
  [expr {$unchanged ? "met" : "repaired"}]]
if {$unchanged && $setup >= -20.0 && $hold >= 2.0} {
  set skip_repair 1
} else {
  set skip_repair 0
}

if {!$skip_repair} {
  repair_timing -setup -setup_margin 30 -repair_tns 100 -max_utilization 75
  set hold_cells [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin 15 -max_utilization 75
  set_dont_use $hold_cells

  # hold endpoints left by the repair
  # repair_timing stops with RSZ-0064 on some SRAM data inputs although their setup slack is large.
  # Each such pin with 100 ps of setup slack to spare gets a delay cell of its own, up to three
  # in a row.
  set delay_cell HB4xp67_ASAP7_75t_L
  unset_dont_use [get_lib_cells */$delay_cell]
  for {set round 1} {$round <= 3} {incr round} {
    set pins {}
    foreach path [find_timing_paths -path_delay min -scenes fast -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
      set pin [$path pin]
      if {[get_property $pin is_port]} continue
      set setup [find_timing_paths -to $pin -path_delay max -scenes slow -group_path_count 1]
      if {[llength $setup] && [[lindex $setup 0] slack] < 100e-12} continue
      lappend pins $pin
    }
    puts "eco: round $round, [llength $pins] hold endpoints below zero at FF"
    if {![llength $pins]} break
    set index 0
    foreach pin $pins {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] -location [list [um $x] [um $y]] \
        -buffer_name eco_hold_${round}_$index -net_name eco_hold_net_${round}_$index
      incr index
    }
  }
}

# Once a cell changed, ULC_ECO_ROUTE full routes every signal net again, and the new wires
# differ from the old ones as global routes do, so slew is repaired again with the margin of the
# global route stage. On run 29's block the new route left 29 pins over the limit.
if {!$skip_repair && $::env(ULC_ECO_ROUTE) eq "full"} {
  repair_design -slew_margin 20
}

# Resized cells stay free, since a cell that grows in place can break the padding (run 11).
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
legalize $block 1
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set touched [$net getName] $net }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
foreach name $port_clock_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} { dict set touched $name $net }
}

# nets named in the router's last markers are routed again as well
set markers [open $reports/5_route_drc.rpt]
foreach line [split [read $markers] "\n"] {
  if {![regexp {^\s*srcs:} $line]} continue
  foreach token [regexp -all -inline {net:\S+} $line] {
    set name [string range $token 4 end]
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {\\ ""} $name]] }
    if {$net eq "NULL"} { error "marker net $name is not in the design" }
    set name [$net getName]
    if {[$net getSigType] in {SIGNAL CLOCK}} { dict set touched $name $net }
  }
}
close $markers

# ULC_ECO_ROUTE full routes every signal net again on the fresh guides and keeps the wires of
# the clock nets that the repair did not touch, since a new route of the tree moved the register
# clocks by -13 to +2 ps at SS (5th to 95th percentile, run 13). changed routes only the nets that
# the repair touched. It stalled at 4,039 markers on run 10's routed block (run 11) and stopped
# four times on pins without access point on run 12's (run 13).
proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}

proc nets_of_type {block types} {
  return [lmap net [$block getNets] { expr {[$net getSigType] in $types ? $net : [continue]} }]
}

# nothing changed
# A repair that changed no cell, pin or marked net leaves the routed wires as they are.
if {![dict size $touched]} {
  puts "eco: no net changed, the routed wires are kept"
  global_connect
  write_db $::env(ULC_BUILD)/5_eco.odb
  exit
}

destroy_wires [dict values $touched]
if {$::env(ULC_ECO_ROUTE) eq "full"} {
  destroy_wires [nets_of_type $block SIGNAL]
  puts "eco: [dict size $touched] nets changed, every signal net routed again"
} else {
  puts "eco: [dict size $touched] nets routed again"
}

# route
# A fresh global route gives the new nets their guides. The detailed router keeps the wires of
# every net that still has them and routes only the others.
global_route -congestion_iterations 10 -allow_congestion -verbose

# The router can stop with DRT-1231 on a pin without access point, on a net that kept its
# wires (run 11). Every net of that pin's cell then loses its wires and the route starts again.
# On run 12's routed block it stopped so four times in a row, each time on the SE or SI pin of
# another flop (run 13), so a fourth stop, any other stop, and markers left with some wires kept
# send every net to a route on the same guides, once.
set every_net 0
for {set attempt 1} {1} {incr attempt} {
  set failed [catch {
    tee -variable route_log [list detailed_route -output_drc $reports/5_eco_drc.rpt \
      -droute_end_iter $::env(ULC_DRT_ITERS) -or_seed 42 -drc_report_iter_step 8 -verbose 1]
  } message]
  if {$failed && $every_net} { error $message }
  if {!$failed} {
    set report [open $reports/5_eco_drc.rpt]
    set markers [regexp -all -line {^violation type:} [read $report]]
    close $report
    if {!$markers || $every_net} break
    puts "eco: $markers markers left with the wires of unchanged nets kept"
  }
  if {!$failed || $attempt > 3 || ![regexp {DRT-1231\] Pin (\S+)/\S+ does not have access point} $route_log -> inst_name]} {
    set every_net 1
    destroy_wires [nets_of_type $block {SIGNAL CLOCK}]
    puts "eco: attempt $attempt ended, every net routed again"
    continue
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "eco: cell $inst_name of DRT-1231 is not in the design" }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    destroy_wires [list $net]
    puts "eco: attempt $attempt stopped at $inst_name, [$net getName] routed again"
  }
}
global_connect
write_db $::env(ULC_BUILD)/5_eco.odb
