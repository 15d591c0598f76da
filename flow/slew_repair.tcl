set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/libraries.tcl
source $flow_dir/units.tcl
source $flow_dir/legalize.tcl

read_db $::env(ULC_BUILD)/5_eco.odb
source $flow_dir/settings.tcl
set ::clock_tree_built 1
read_sdc $::env(ULC_SDC)
set block [ord::get_db_block]
set reports $::env(ULC_BUILD)/reports

# Slew after the repair stage
# The repair stage's new route of every signal net gives some nets other wires than its repair
# saw, and run 30 left five pins up to 355 ps of slew at SS against 320 ps. Those nets are
# repaired here on the SPEF of the new wires, and only the nets that the repair changed are
# routed again, so no other wire moves.
estimate_parasitics -placement
read_spef -corner slow $::env(ULC_BUILD)/5_eco.spef
read_spef -corner fast $::env(ULC_BUILD)/5_eco.spef
read_sdc $::env(ULC_SDC)

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
}

proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

repair_design -slew_margin 5

# Cells that existed before are locked through legalization, so only new and resized ones move.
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
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [dict exists $touched [$net getName]]} {
    error "slew repair: clock net [$net getName] changed"
  }
}
puts "slew repair: [dict size $touched] nets changed"
if {![dict size $touched]} {
  global_connect
  write_db $::env(ULC_BUILD)/5_slew.odb
  exit
}

# route of the changed nets
# The detailed router keeps the wires of every net that still has them. When it stops with
# DRT-1231 on a pin without access point, the nets of that pin's cell lose their wires too and
# the route starts again. Any other stop, or markers left, fails the stage rather than routing
# every net again, which would bring back the slew misses that this stage repairs.
destroy_wires [dict values $touched]
global_route -congestion_iterations 10 -allow_congestion -verbose
for {set attempt 1} {1} {incr attempt} {
  set failed [catch {
    tee -variable route_log [list detailed_route -output_drc $reports/5_slew_drc.rpt \
      -droute_end_iter $::env(ULC_DRT_ITERS) -or_seed 42 -drc_report_iter_step 8 -verbose 1]
  } message]
  if {!$failed} break
  if {$attempt > 5 || ![regexp {DRT-1231\] Pin (\S+)/\S+ does not have access point} $route_log -> inst_name]} {
    error "slew repair: route attempt $attempt stopped: $message"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "slew repair: cell $inst_name of DRT-1231 is not in the design" }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    destroy_wires [list $net]
    puts "slew repair: attempt $attempt stopped at $inst_name, [$net getName] routed again"
  }
}
set report [open $reports/5_slew_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $report]]
close $report
if {$markers} { error "slew repair: $markers markers left after the route of the changed nets" }

global_connect
write_db $::env(ULC_BUILD)/5_slew.odb
