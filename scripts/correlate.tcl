# run as openroad -no_init -threads 4 -exit scripts/correlate.tcl, with the flow's environment
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/libraries.tcl
source $root/flow/units.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set build [setting ULC_BUILD $root/build/ulc_slice]
set database [setting ULC_DATABASE $build/5_route.odb]
set spef [setting ULC_SPEF $build/5_route.spef]
set out_dir [setting ULC_CORR_DIR $build/reports/correlation]
set net_limit [setting ULC_CORR_NETS 300]
set trials [setting ULC_CORR_TRIALS ""]
foreach file [concat [list $database $spef] $trials] {
  if {![file exists $file]} { error "correlate: no $file" }
}
file mkdir $out_dir

read_db $database
source $root/flow/settings.tcl
set ::clock_tree_built 1
read_sdc $::env(ULC_SDC)
set block [ord::get_db_block]
set layers {M1 M2 M3 M4 M5 M6 M7}
set report [open $out_dir/correlation.txt w]
proc say {line} {
  puts $::report $line
  puts $line
}

# routed length per layer
# Keys are the net names without escapes, the form that both SPEF writers reduce to.
proc key {name} { string map {\\ {}} $name }

set routed {}
set path [odb::dbWirePath]
set shape_item [odb::dbWirePathShape]
set walker [odb::dbWirePathItr]
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set lengths [dict create vias 0]
  foreach layer $layers { dict set lengths $layer 0.0 }
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $shape_item]} {
      set shape [$shape_item cget -shape]
      if {[$shape isVia]} {
        dict incr lengths vias
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if {[dict exists $lengths $layer]} {
        dict set lengths $layer [expr {[dict get $lengths $layer] + [um [$shape getLength]]}]
      }
    }
  }
  dict set routed [key [$net getName]] $lengths
}

proc routed_length {name} {
  set total 0.0
  foreach layer $::layers { set total [expr {$total + [dict get $::routed $name $layer]}] }
  return $total
}

# SPEF totals
# Wire capacitance in fF and the sum of all resistors in ohm, per net.
proc spef_totals {file} {
  set channel [open $file]
  set names {}
  set totals {}
  set section ""
  set cap_scale 1.0
  set res_scale 1.0
  set net ""
  while {[gets $channel line] >= 0} {
    if {[string index $line 0] eq "*"} {
      set word [string range $line 0 [expr {[string first " " "$line "] - 1}]]
      switch -- $word {
        *C_UNIT { set cap_scale [expr {[lindex $line 1] * ([lindex $line 2] eq "PF" ? 1000.0 : 1.0)}] }
        *R_UNIT { set res_scale [expr {[lindex $line 1] * ([lindex $line 2] eq "KOHM" ? 1000.0 : 1.0)}] }
        *NAME_MAP { set section map }
        *D_NET {
          regexp {^\*D_NET (\S+) (\S+)} $line -> net cap
          if {[dict exists $names $net]} { set net [dict get $names $net] }
          set cap [expr {$cap * $cap_scale}]
          set res 0.0
          set section net
        }
        *RES { set section res }
        *CONN - *CAP { set section net }
        *END {
          dict set totals [key $net] [list $cap $res]
          set section ""
        }
        default {
          if {$section eq "map" && [regexp {^(\*\d+) (.*)$} $line -> index name]} {
            dict set names $index $name
          } elseif {$section eq "map"} {
            set section ""
          }
        }
      }
    } elseif {$section eq "res" && [regexp {(\S+)\s*$} $line -> value]} {
      set res [expr {$res + $res_scale * $value}]
    }
  }
  close $channel
  return $totals
}

# timing summary
proc worst_slack {} {
  set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} { return 0.0 }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

proc slew_violations {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes slow -digits 3
  set text [sta::redirect_string_end]
  set count 0
  set worst_pin ""
  set worst 0.0
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
      incr count
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $pin
      }
    }
  }
  return [list $count $worst $worst_pin]
}

# pins over the library slew limit less a margin, as repair_design -slew_margin sees them
proc margin_counts {margins} {
  set limit 320.0
  set counts {}
  foreach margin $margins {
    set_max_transition [expr {$limit * (1.0 - $margin / 100.0)}] [current_design]
    lappend counts "$margin% [lindex [slew_violations] 0]"
  }
  # The design limit cannot be removed, so it is raised beyond every Liberty limit, which leaves
  # the SRAM pins and ports on their own limits again.
  set_max_transition 1e6 [current_design]
  return [join $counts ", "]
}

proc summary {method} {
  set slack [worst_slack]
  sta::redirect_string_begin
  report_tns -max -digits 1
  regexp {(-?[0-9.]+)} [sta::redirect_string_end] -> tns
  lassign [slew_violations] count worst pin
  set line [format "%-22s WNS %7.1f ps  TNS %9.1f ps  slew violators %4d  worst %.1f ps at %s" \
    $method $slack $tns $count $worst $pin]
  say $line
  return [list $slack $count $worst]
}

# load slew and wire delay per net
proc pin_value {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e6} { return "" }
  return $value
}

proc net_timing {net} {
  set drivers [sta::net_driver_pins $net]
  if {![llength $drivers]} { return {0 0 0} }
  set driver [lindex $drivers 0]
  set rise [pin_value $driver arrival_max_rise]
  set fall [pin_value $driver arrival_max_fall]
  set slew 0.0
  set delay 0.0
  set loads 0
  foreach load [sta::net_load_pins $net] {
    incr loads
    set value [pin_value $load slew_max]
    if {$value ne "" && $value > $slew} { set slew $value }
    foreach edge {rise fall} start [list $rise $fall] {
      set arrival [pin_value $load arrival_max_$edge]
      if {$arrival ne "" && $start ne "" && $arrival - $start > $delay} {
        set delay [expr {$arrival - $start}]
      }
    }
  }
  return [list $slew $delay $loads]
}

# extracted parasitics
read_spef $spef
set extracted [spef_totals $spef]
set base(spef) [summary "routed SPEF"]

# nets to compare
# The worst by load slew and by wire delay, and every net on the worst setup paths.
set timing(spef) {}
foreach net [get_nets -hierarchical *] {
  set name [get_full_name $net]
  if {![dict exists $routed [key $name]]} continue
  dict set timing(spef) [key $name] [net_timing $net]
}
set chosen {}
foreach index {0 1} {
  set order [lsort -real -decreasing -stride 2 -index [list 1 $index] [dict get $timing(spef)]]
  foreach {name values} [lrange $order 0 [expr {2 * ($net_limit / 3) - 1}]] { dict set chosen $name 1 }
}
set endpoints {}
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
  if {[llength $endpoints] < 10} { lappend endpoints [get_full_name [$path_end pin]] }
  if {[dict size $chosen] >= $net_limit} continue
  foreach pin [[$path_end path] pins] {
    if {$pin eq "NULL" || [$pin is_top_level_port]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && [dict exists $timing(spef) [key [get_full_name $net]]]} {
      dict set chosen [key [get_full_name $net]] 1
    }
  }
}
set chosen [dict keys $chosen]
say "[llength $chosen] nets compared, [dict size $routed] routed nets"

proc endpoint_slacks {} {
  lmap name $::endpoints {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports $name] }
    get_property $pin slack_max
  }
}
set slacks(spef) [endpoint_slacks]

proc chosen_timing {} {
  set result {}
  foreach name $::chosen { dict set result $name [net_timing [get_nets $name]] }
  return $result
}

# placement estimate
estimate_parasitics -placement -spef_file $out_dir/placement.spef
set estimate(placement) [spef_totals $out_dir/placement_slow.spef]
set base(placement) [summary "placement estimate"]
set timing(placement) [chosen_timing]
set slacks(placement) [endpoint_slacks]

# global route estimate
# Guides read back leave most pins without a route here, so the block is routed again in memory
# with the global route stage's own settings. The detailed routes are dropped first, since the
# global router leaves some pins of routed nets without a route (EST-0026).
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 10 -allow_congestion
write_guides $out_dir/global_route.guide
estimate_parasitics -global_routing -spef_file $out_dir/global_route.spef
set estimate(global_route) [spef_totals $out_dir/global_route_slow.spef]
set base(global_route) [summary "global route estimate"]
set timing(global_route) [chosen_timing]
set slacks(global_route) [endpoint_slacks]

# guide length per layer
# A guide box spans whole gcells, so its wire is the long side less one gcell.
set guided {}
set channel [open $out_dir/global_route.guide]
while {[gets $channel line] >= 0} {
  if {[llength $line] == 1 && $line ni {( )}} {
    set net [key $line]
  } elseif {[llength $line] == 5} {
    lassign $line x0 y0 x1 y1 layer
    set run [um [expr {max($x1 - $x0, $y1 - $y0) - min($x1 - $x0, $y1 - $y0)}]]
    dict set guided $net $layer [expr {[dict exists $guided $net $layer] ? [dict get $guided $net $layer] + $run : $run}]
  }
}
close $channel

# ratio tables
proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {!$count} { return 0.0 }
  return [lindex $values [expr {$count / 2}]]
}

proc ratio_row {label names {timed 1}} {
  set row [format "%-16s %5d" $label [llength $names]]
  foreach method {placement global_route} {
    set cap_sum(est) 0.0; set cap_sum(ext) 0.0; set res_sum(est) 0.0; set res_sum(ext) 0.0
    set slew_ratios {}; set delay_ratios {}
    foreach name $names {
      if {![dict exists $::estimate($method) $name] || ![dict exists $::extracted $name]} continue
      lassign [dict get $::estimate($method) $name] cap res
      lassign [dict get $::extracted $name] cap_ext res_ext
      set cap_sum(est) [expr {$cap_sum(est) + $cap}]
      set cap_sum(ext) [expr {$cap_sum(ext) + $cap_ext}]
      set res_sum(est) [expr {$res_sum(est) + $res}]
      set res_sum(ext) [expr {$res_sum(ext) + $res_ext}]
      if {$timed && [dict exists $::timing($method) $name]} {
        lassign [dict get $::timing($method) $name] slew delay
        lassign [dict get $::timing(spef) $name] slew_ext delay_ext
        if {$slew_ext > 0} { lappend slew_ratios [expr {$slew / $slew_ext}] }
        if {$delay_ext > 1.0} { lappend delay_ratios [expr {$delay / $delay_ext}] }
      }
    }
    set cap_ratio [expr {$cap_sum(ext) > 0 ? $cap_sum(est) / $cap_sum(ext) : 0}]
    set res_ratio [expr {$res_sum(ext) > 0 ? $res_sum(est) / $res_sum(ext) : 0}]
    if {[llength $slew_ratios]} {
      append row [format "  %5.2f %5.2f %5.2f %5.2f" $cap_ratio $res_ratio [median $slew_ratios] [median $delay_ratios]]
    } else {
      append row [format "  %5.2f %5.2f   -     -  " $cap_ratio $res_ratio]
    }
  }
  say $row
}

say ""
say "estimate over extracted: C and R summed over the nets, load slew and wire delay as medians"
say [format "%-16s %5s  %-23s  %-23s" "" "" "placement" "global route"]
say [format "%-16s %5s  %5s %5s %5s %5s  %5s %5s %5s %5s" group nets C R slew delay C R slew delay]
ratio_row "all routed" [dict keys $routed] 0
ratio_row "compared" $chosen

say ""
say "compared nets by fanout"
foreach {low high} {1 1 2 4 5 10 11 30 31 100000} {
  set names {}
  foreach name $chosen {
    set loads [lindex [dict get $timing(spef) $name] 2]
    if {$loads >= $low && $loads <= $high} { lappend names $name }
  }
  if {[llength $names]} { ratio_row "$low-$high" $names }
}

say ""
say "compared nets by routed length, um"
foreach {low high} {0 10 10 30 30 60 60 120 120 100000} {
  set names {}
  foreach name $chosen {
    set net_length [routed_length $name]
    if {$net_length >= $low && $net_length < $high} { lappend names $name }
  }
  if {[llength $names]} { ratio_row "$low-$high" $names }
}

say ""
say "all routed nets by fanout"
foreach {low high} {1 1 2 4 5 10 11 30 31 100000} {
  set names {}
  foreach name [dict keys $routed] {
    if {![dict exists $timing(spef) $name]} continue
    set loads [lindex [dict get $timing(spef) $name] 2]
    if {$loads >= $low && $loads <= $high} { lappend names $name }
  }
  if {[llength $names]} { ratio_row "$low-$high" $names 0 }
}

# compared nets
set listing [open $out_dir/nets.txt w]
puts $listing [format "%-48s %4s %7s %8s %8s %8s %8s %8s %8s %7s %7s %7s %6s %6s %6s" net loads length \
  "C place" "C grt" "C spef" "R place" "R grt" "R spef" "sl plc" "sl grt" "sl spf" "d plc" "d grt" "d spf"]
set order [lmap name $chosen { list $name [lindex [dict get $timing(spef) $name] 0] }]
foreach name [lmap item [lsort -real -decreasing -index 1 $order] { lindex $item 0 }] {
  set row [format "%-48s %4d %7.1f" $name [lindex [dict get $timing(spef) $name] 2] [routed_length $name]]
  foreach index {0 1} {
    foreach source [list $estimate(placement) $estimate(global_route) $extracted] {
      append row [format " %8.2f" [expr {[dict exists $source $name] ? [lindex [dict get $source $name] $index] : 0}]]
    }
  }
  foreach index {0 1} {
    foreach method {placement global_route spef} {
      append row [format " %7.1f" [lindex [dict get $timing($method) $name] $index]]
    }
  }
  puts $listing $row
}
close $listing

say ""
say "worst setup endpoints at SS, slack in ps"
say [format "%-52s %9s %9s %9s" endpoint placement "grt" spef]
foreach name $endpoints placement $slacks(placement) global_route $slacks(global_route) routed_slack $slacks(spef) {
  say [format "%-52s %9.1f %9.1f %9.1f" $name $placement $global_route $routed_slack]
}

# per layer
# The extracted capacitance and resistance of every net are fitted by least squares to its routed
# length on each layer (and its via count), which gives the extraction's value per um of each layer.
proc solve {matrix vector} {
  set size [llength $vector]
  for {set column 0} {$column < $size} {incr column} {
    set pivot $column
    for {set row [expr {$column + 1}]} {$row < $size} {incr row} {
      if {abs([lindex $matrix $row $column]) > abs([lindex $matrix $pivot $column])} { set pivot $row }
    }
    if {abs([lindex $matrix $pivot $column]) < 1e-12} { error "correlate: singular fit in column $column" }
    if {$pivot != $column} {
      set swap [lindex $matrix $pivot]; lset matrix $pivot [lindex $matrix $column]; lset matrix $column $swap
      set swap [lindex $vector $pivot]; lset vector $pivot [lindex $vector $column]; lset vector $column $swap
    }
    for {set row 0} {$row < $size} {incr row} {
      if {$row == $column} continue
      set factor [expr {[lindex $matrix $row $column] / [lindex $matrix $column $column]}]
      for {set k $column} {$k < $size} {incr k} {
        lset matrix $row $k [expr {[lindex $matrix $row $k] - $factor * [lindex $matrix $column $k]}]
      }
      lset vector $row [expr {[lindex $vector $row] - $factor * [lindex $vector $column]}]
    }
  }
  set result {}
  for {set row 0} {$row < $size} {incr row} {
    lappend result [expr {[lindex $vector $row] / [lindex $matrix $row $row]}]
  }
  return $result
}

proc fit {index columns} {
  set size [llength $columns]
  set matrix [lrepeat $size [lrepeat $size 0.0]]
  set vector [lrepeat $size 0.0]
  dict for {name lengths} $::routed {
    if {![dict exists $::extracted $name]} continue
    set target [lindex [dict get $::extracted $name] $index]
    set values [lmap column $columns { dict get $lengths $column }]
    for {set i 0} {$i < $size} {incr i} {
      lset vector $i [expr {[lindex $vector $i] + [lindex $values $i] * $target}]
      for {set j 0} {$j < $size} {incr j} {
        lset matrix $i $j [expr {[lindex $matrix $i $j] + [lindex $values $i] * [lindex $values $j]}]
      }
    }
  }
  return [solve $matrix $vector]
}

set fit_layers $layers
foreach layer $fit_layers {
  set length(routed,$layer) 0.0
  set length(guided,$layer) 0.0
  set length(chosen_routed,$layer) 0.0
  set length(chosen_guided,$layer) 0.0
}
dict for {name lengths} $routed {
  foreach layer $fit_layers {
    set length(routed,$layer) [expr {$length(routed,$layer) + [dict get $lengths $layer]}]
    if {[dict exists $guided $name $layer]} {
      set length(guided,$layer) [expr {$length(guided,$layer) + [dict get $guided $name $layer]}]
    }
  }
}
foreach name $chosen {
  foreach layer $fit_layers {
    set length(chosen_routed,$layer) [expr {$length(chosen_routed,$layer) + [dict get $routed $name $layer]}]
    if {[dict exists $guided $name $layer]} {
      set length(chosen_guided,$layer) [expr {$length(chosen_guided,$layer) + [dict get $guided $name $layer]}]
    }
  }
}
foreach kind {routed guided chosen_routed chosen_guided} {
  set length_total($kind) 0.0
  foreach layer $fit_layers { set length_total($kind) [expr {$length_total($kind) + $length($kind,$layer)}] }
}

set table [open $out_dir/routed_nets.tsv w]
puts $table [join [concat net $layers vias C_spef R_spef C_place R_place C_grt R_grt] \t]
dict for {name lengths} $routed {
  set row [concat [list $name] [lmap layer $layers { format %.3f [dict get $lengths $layer] }] [dict get $lengths vias]]
  foreach source [list $extracted $estimate(placement) $estimate(global_route)] {
    lappend row {*}[expr {[dict exists $source $name] ? [dict get $source $name] : {0 0}}]
  }
  puts $table [join $row \t]
}
close $table

# Layers with under 1% of the wire are left out of the fit.
set fit_layers [lmap layer $fit_layers {
  if {$length(routed,$layer) < 0.01 * $length_total(routed)} continue
  set layer
}]
set cap_fit [fit 0 $fit_layers]
set res_fit [fit 1 [concat $fit_layers vias]]

set corner [sta::cmd_scene]
say ""
say "per layer: flow RC against the fit to the extraction, and length shares"
say [format "%-6s %8s %8s %8s %8s %9s %9s %9s %9s" layer "C flow" "C fit" "R flow" "R fit" \
  "routed" "guided" "cmp rout" "cmp guid"]
say [format "%-6s %8s %8s %8s %8s %9s %9s %9s %9s" "" fF/um fF/um ohm/um ohm/um % % % %]
foreach layer $layers {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set cap_flow [expr {[est::layer_capacitance $tech_layer $corner] * 1e9}]
  set res_flow [expr {[est::layer_resistance $tech_layer $corner] * 1e-6}]
  set index [lsearch $fit_layers $layer]
  set cap [expr {$index < 0 ? 0.0 : [lindex $cap_fit $index]}]
  set res [expr {$index < 0 ? 0.0 : [lindex $res_fit $index]}]
  say [format "%-6s %8.4f %8.4f %8.2f %8.2f %9.1f %9.1f %9.1f %9.1f" $layer $cap_flow $cap $res_flow $res \
    [expr {100.0 * $length(routed,$layer) / $length_total(routed)}] \
    [expr {100.0 * $length(guided,$layer) / $length_total(guided)}] \
    [expr {100.0 * $length(chosen_routed,$layer) / $length_total(chosen_routed)}] \
    [expr {100.0 * $length(chosen_guided,$layer) / $length_total(chosen_guided)}]]
}
say [format "via fit %.2f ohm, wire length routed %.0f um, guided %.0f um, compared nets routed %.0f um, guided %.0f um" \
  [lindex $res_fit end] $length_total(routed) $length_total(guided) $length_total(chosen_routed) $length_total(chosen_guided)]
say [format "signal wire RC of the placement estimate %.4f fF/um, %.2f ohm/um" \
  [expr {[est::wire_signal_capacitance $corner] * 1e9}] [expr {[est::wire_signal_resistance $corner] * 1e-6}]]

# trial settings
# Each trial file is sourced over the flow's settings, and both estimates are timed again on
# the same global routes.
foreach trial $trials {
  source $root/flow/settings.tcl
  source $trial
  say ""
  say "trial [file tail $trial]"
  estimate_parasitics -placement -spef_file $out_dir/trial.spef
  set estimate(placement) [spef_totals $out_dir/trial_slow.spef]
  summary "placement estimate"
  set timing(placement) [chosen_timing]
  estimate_parasitics -global_routing -spef_file $out_dir/trial.spef
  set estimate(global_route) [spef_totals $out_dir/trial_slow.spef]
  summary "global route estimate"
  say "pins over the limit less a margin: [margin_counts {0 10 15 20 25}]"
  set timing(global_route) [chosen_timing]
  say [format "%-16s %5s  %5s %5s %5s %5s  %5s %5s %5s %5s" group nets C R slew delay C R slew delay]
  ratio_row "all routed" [dict keys $routed] 0
  ratio_row "compared" $chosen
}
close $report
