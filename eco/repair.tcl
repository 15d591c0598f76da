set eco_dir [file dirname [file normalize [info script]]]
set flow_dir [file normalize $eco_dir/../flow]
source $flow_dir/libraries.tcl
source $flow_dir/units.tcl
source $eco_dir/place.tcl

set source $::env(ULC_ECO_BUILD)/$::env(ULC_ECO_SOURCE)
read_db $source.odb
source $flow_dir/settings.tcl
read_spef -corner slow $source.spef
read_spef -corner fast $source.spef
set ::clock_tree_built 1
# scan left open, so that the shift paths into and out of the new flops are timed as well
set ::scan_free 1
read_sdc $::env(ULC_SDC)
set db [ord::get_db]
set block [ord::get_db_block]

proc slack_ps {pin kind} {
  set value [get_property $pin $kind]
  if {$value eq "" || $value eq "INF"} { return 1e6 }
  return [sta::time_sta_ui $value]
}

proc worst_ps {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} { return 1e6 }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

# slew on the changed nets
# A start cell whose net gained a far load can drive it too slowly (0.49 ns at SS on
# u_regs/eco_61/B behind u_regs/_4105_ in run 25). The new loads of such a net get a buffer of
# their own beside the driver, so that the start cell keeps its old load and is not resized.
# Sign-off's limit is 0.32 ns, and 10% are kept for the route of the buffered nets.
set new_cells {}
set cones [open $::env(ULC_ECO_CONES)]
foreach line [split [read $cones] "\n"] {
  if {[lrange $line 0 1] eq {register new}} { dict set new_cells [lindex $line 2] 1 }
}
close $cones
foreach inst [$block getInsts] {
  if {[string match */eco_* [$inst getName]]} { dict set new_cells [$inst getName] 1 }
}

set slew_limit 288.0
set added {}
set changed {}
set names [open $::env(ULC_ECO_PATCH_NETS)]
set patch_nets [split [string trim [read $names]] "\n"]
close $names
foreach name $patch_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set worst 0.0
  set driver ""
  set new_loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} continue
    set worst [expr {max($worst, [get_property $pin slew_max])}]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[dict exists $new_cells [$inst getName]]} {
      lappend new_loads $pin
    }
  }
  if {$worst <= $slew_limit} continue
  if {$driver eq "" || [dict exists $new_cells [$driver getName]] || ![llength $new_loads]} {
    puts [format "eco repair: %s has a slew of %.1f ps and no start driver with new loads, left to sign-off" $name $worst]
    continue
  }
  lassign [center $driver] x y
  set buffer eco_slew_[llength $added]
  # insert_buffer appends a number to both names
  set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $new_loads \
    -location [list [um $x] [um $y]] -buffer_name $buffer -net_name ${buffer}_net]]
  lappend added $inst
  lappend changed [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
  puts [format "eco repair: %s slew %.1f ps, %d new loads behind %s" $name $worst [llength $new_loads] [$inst getName]]
}

# hold at FF
# A delay cell goes in front of each data pin that the route left below the margin. Sign-off
# extracts with the same rules, and its hold read 0.9 ps above the flow's SPEF (run 17).
set hold_margin 5.0
set endpoints {}
foreach path [find_timing_paths -path_delay min -scenes fast -slack_max [sta::time_ui_sta $hold_margin] \
    -group_path_count 10000 -endpoint_path_count 1] {
  lappend endpoints [$path pin]
}
puts "eco repair: [llength $endpoints] endpoints below $hold_margin ps of hold at FF"
set serial 0
foreach pin $endpoints {
  set name [get_full_name $pin]
  for {set round 0} {$round < 4 && [slack_ps $pin slack_min] < $hold_margin} {incr round} {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [center [$iterm getInst]] x y
    set buffer eco_hold_[incr serial]
    set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins [list $pin] \
      -location [list [um $x] [um $y]] -buffer_name $buffer -net_name ${buffer}_net]]
    lappend added $inst
    lappend changed [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
  }
  puts [format "eco repair: %s hold %.1f ps" $name [slack_ps $pin slack_min]]
}

# scan flops back to LVT
# The global-route stage of release 1.1 left some flops in SLVT. Each goes back to LVT where the
# paths that it launches and captures keep the setup margin at SS, and a swap that breaks it is
# undone. LVT and SLVT twins share footprint and pins, so no wire changes.
set setup_margin 20.0
set kept {}
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDFH\w+)_ASAP7_75t_SL$} $master -> stem]} continue
  set name [$inst getName]
  replace_cell $name ${stem}_ASAP7_75t_L
  set launch [worst_ps -from [get_pins $name/CLK] -path_delay max -scenes slow]
  set capture [worst_ps -to [get_pins $name/D] -path_delay max -scenes slow]
  if {min($launch, $capture) < $setup_margin} {
    replace_cell $name $master
    lappend kept [format "%s (%.1f ps launched, %.1f ps captured in LVT)" $name $launch $capture]
  } else {
    incr swapped
  }
}
puts "eco repair: $swapped SLVT flops back to LVT, [llength $kept] kept in SLVT"
foreach line $kept {
  puts "eco repair: kept in SLVT $line"
}

# delay cells placed beside their loads
if {[llength $added]} {
  foreach name [lsort -unique $changed] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  lassign [place_added $block $added ECO_HOLD_FILLER_] removed_fillers displaced
  foreach name $displaced {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend changed $name
  }
  global_connect
  check_placement -verbose
}
set out [open $::env(ULC_ECO_NETS) w]
puts -nonewline $out [join [lsort -unique $changed] \n]
close $out
puts "eco repair: [llength $added] cells added, [llength [lsort -unique $changed]] nets to route"
write_db $::env(ULC_ECO_OUT)
