set eco_dir [file normalize [file dirname [info script]]]
set work $::env(ULC_ECO_ROUTE_WORK)
file mkdir $work

read_db $::env(ULC_ECO_ROUTE_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# listed nets
# Every listed net must come without wires, and every other net with two pins or more must be
# routed, since the route adds wires to the listed nets and to no other.
source $eco_dir/route_shared.tcl
set listed [listed_nets $block]
dict for {name net} $listed {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} { error "route_splice: listed net $name is not a signal net" }
  if {[$net getWire] ne "NULL"} { error "route_splice: listed net $name still has wires" }
}
if {![dict size $listed]} { error "route_splice: no nets listed" }

set open_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} || [dict exists $listed [$net getName]]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend open_nets [$net getName]
  }
}
if {[llength $open_nets]} {
  error "route_splice: [llength $open_nets] nets are neither routed nor listed: [lrange $open_nets 0 9]"
}

# block vias
# A via that the router made in the scratch block is taken by name where the input block has
# the same via, and is created otherwise, under a new name if the name is taken.
proc create_via {block tech name definition} {
  set via [odb::dbVia_create $block $name]
  lassign $definition kind value fields
  if {$kind eq "rule"} {
    $via setViaGenerateRule [$tech findViaGenerateRule $value]
    set params [odb::dbViaParams]
    foreach {field setting} $fields {
      if {[string match *Layer $field]} { set setting [$tech findLayer $setting] }
      $params set$field $setting
    }
    $via setViaParams $params
  } else {
    foreach box $value {
      lassign $box layer x1 y1 x2 y2
      odb::dbBox_create $via [$tech findLayer $layer] $x1 $y1 $x2 $y2
    }
  }
  if {[via_definition $via] ne $definition} { error "route_splice: via $name was not created as routed" }
  return $via
}

# splice

# connectivity
# Every pin of a listed net and every piece of its new wire must form one body. Shapes touch
# when they share a layer and their boxes meet, edges included.
proc routing_box {layer x1 y1 x2 y2} {
  if {[$layer getType] ne "ROUTING"} { return {} }
  return [list [list [$layer getName] $x1 $y1 $x2 $y2]]
}

proc net_bodies {net} {
  set bodies {}
  set pins 0
  foreach iterm [$net getITerms] {
    set boxes {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend boxes {*}[routing_box $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    lappend bodies $boxes
    incr pins
  }
  foreach bterm [$net getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes {*}[routing_box [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend bodies $boxes
    incr pins
  }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {![$shape isVia]} {
        lappend bodies [routing_box [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        continue
      }
      set point [odb::dbWirePathShape_point_get $path_shape]
      set x [$point getX]
      set y [$point getY]
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set boxes {}
      foreach box [$via getBoxes] {
        lappend boxes {*}[routing_box [$box getTechLayer] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
          [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
      }
      lappend bodies $boxes
    }
  }
  return [list $pins $bodies]
}

proc find_root {parents index} {
  while {[lindex $parents $index] != $index} { set index [lindex $parents $index] }
  return $index
}

proc body_count {bodies} {
  set count [llength $bodies]
  set parents {}
  for {set index 0} {$index < $count} {incr index} { lappend parents $index }
  for {set first 0} {$first < $count} {incr first} {
    for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
      set touch 0
      foreach a [lindex $bodies $first] {
        lassign $a layer ax1 ay1 ax2 ay2
        foreach b [lindex $bodies $second] {
          lassign $b other bx1 by1 bx2 by2
          if {$layer eq $other && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2} { set touch 1; break }
        }
        if {$touch} break
      }
      if {$touch} { lset parents [find_root $parents $first] [find_root $parents $second] }
    }
  }
  set roots {}
  for {set index 0} {$index < $count} {incr index} { dict set roots [find_root $parents $index] 1 }
  return [dict size $roots]
}

# held route
foreach net [dict values $listed] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
write_def $work/held.def
file delete $work/route_held_wiring.tcl
set log $work/route_held.log
set start [clock seconds]
if {[catch {exec openroad -no_init -threads $::env(NUM_CORES) -exit $eco_dir/route_held.tcl > $log 2>@1}]} {
  set file [open $log]
  set lines [split [read $file] "\n"]
  close $file
  puts [join [lsearch -all -inline -regexp [lrange $lines 0 end-10] {route_held:|ERROR}] "\n"]
  puts [join [lrange $lines end-10 end] "\n"]
  error "route_splice: the held route failed, see $log"
}
puts "route_splice: held route took [expr {[clock seconds] - $start}] s"

# wiring of the held route
set wiring {}
set via_map {}
set created 0
set dump [open $work/route_held_wiring.tcl]
foreach line [split [read $dump] "\n"] {
  if {$line eq ""} continue
  lassign $line kind name data
  if {$kind eq "net"} {
    dict set wiring $name $data
    continue
  }
  set via [$block findVia $name]
  if {$via ne "NULL" && [via_definition $via] eq $data} {
    dict set via_map $name $via
    continue
  }
  set new_name $name
  for {set index 1} {[$block findVia $new_name] ne "NULL"} {incr index} { set new_name ${name}_eco$index }
  dict set via_map $name [create_via $block $tech $new_name $data]
  incr created
}
close $dump

# splice
set encoder [odb::dbWireEncoder]
dict for {name net} $listed {
  if {![dict exists $wiring $name]} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { error "route_splice: no wiring for $name" }
    continue
  }
  set wire [odb::dbWire_create $net]
  $encoder begin $wire
  foreach op [dict get $wiring $name] {
    set args [lrange $op 1 end]
    switch -- [lindex $op 0] {
      path {
        lassign $args layer_name type rule
        set layer [$tech findLayer $layer_name]
        if {$rule eq ""} {
          $encoder newPath $layer $type
        } else {
          $encoder newPath $layer $type [[$block findNonDefaultRule $rule] getLayerRule $layer]
        }
      }
      point { $encoder addPoint {*}$args }
      techvia { $encoder addTechVia [$tech findVia [lindex $args 0]] }
      via { $encoder addVia [dict get $via_map [lindex $args 0]] }
      rect { $encoder addRect {*}$args }
      iterm { $encoder addITerm [[$block findInst [lindex $args 0]] findITerm [lindex $args 1]] }
      bterm { $encoder addBTerm [$block findBTerm [lindex $args 0]] }
      default { error "route_splice: unknown step $op in the wiring of $name" }
    }
  }
  $encoder end
}

# connectivity of the spliced nets
set open_nets {}
set shapes 0
dict for {name net} $listed {
  if {[$net getWire] eq "NULL"} continue
  lassign [net_bodies $net] pins bodies
  incr shapes [expr {[llength $bodies] - $pins}]
  set count [body_count $bodies]
  if {$count != 1} { lappend open_nets "$name ($count pieces)" }
}
puts "route_splice: [dict size $listed] nets spliced with $shapes shapes, $created block vias created"
if {[llength $open_nets]} {
  error "route_splice: [llength $open_nets] listed nets are open: [lrange $open_nets 0 9]"
}
write_db $work/route_splice.odb

# rule repair in the full block
# The router holds no new wire to the end-of-line and corner rules of a held wire's edges, and
# the spliced block had 59 such markers in run 24. Here every net is an ordinary net again. The
# first step keeps every wire and finds the markers (rip-up mode 3), and the later steps rip up
# only the nets near a marker (mode 2), so that few held nets move.
set top_layer [expr {[info exists ::env(ULC_ECO_ROUTE_TOP)] ? $::env(ULC_ECO_ROUTE_TOP) : "M6"}]
set_routing_layers -signal $::env(ULC_MIN_LAYER)-$top_layer -clock M4-$top_layer
detailed_route -single_step_dr -output_drc $work/route_repair_drc.rpt -or_seed 42 -verbose 1
proc repair_step {args} {
  tee -variable log [list drt::detailed_route_step_drt {*}$args]
  set counts [regexp -all -inline {Number of violations = (\d+)} $log]
  if {![llength $counts]} { error "route_splice: no violation count from the repair step $args" }
  return [lindex $counts end]
}
set violations [repair_step 7 0 8 8 32 8 0.95 3 false]
puts "route_splice: $violations violations in the spliced block"
set steps 12
set offsets {0 -2 -4 -1 -3 -5 -6}
for {set step 1} {$step <= $steps && $violations > 0} {incr step} {
  set offset [lindex $offsets [expr {($step - 1) % [llength $offsets]}]]
  set marker_cost [expr {32 * (1 + ($step - 1) / [llength $offsets])}]
  set violations [repair_step 7 $offset 8 8 $marker_cost 8 0.95 2 false]
  puts "route_splice: repair step $step, $violations violations"
}
drt::step_end
if {$violations > 0} { error "route_splice: $violations violations left after $steps repair steps" }

write_db $::env(ULC_ECO_ROUTE_OUT)
