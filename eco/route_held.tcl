set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
set work $::env(ULC_ECO_ROUTE_WORK)
set top_layer [expr {[info exists ::env(ULC_ECO_ROUTE_TOP)] ? $::env(ULC_ECO_ROUTE_TOP) : "M6"}]

source $flow_dir/libraries.tcl

# scratch block
# The block is read from the DEF that route_splice.tcl writes, so that the held nets can be
# rebuilt as special nets without touching the input database.
if {[info exists ::env(ULC_LEFS)]} {
  set lefs $::env(ULC_LEFS)
} else {
  set lefs [lmap lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
    fakeram_256x64.lef fakeram_256x128.lef} { file join $platform_dir lef $lef }]
}
foreach lef $lefs {
  read_lef $lef
}
read_def $work/held.def
source $flow_dir/settings.tcl
read_sdc $::env(ULC_SDC)
set block [ord::get_db_block]

source [file join [file dirname [info script]] route_shared.tcl]
set listed [listed_nets $block]

# held nets
# Every net that is not listed becomes a special net, with its wires copied shape for shape into
# special wires, so that the routers see them as fixed metal and never rip them up. Each copied
# shape is compared with its source, because a via whose origin is not the centre of its box
# would otherwise move unseen.
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]

proc hold_wire {net wire} {
  set swire [odb::dbSWire_create $net ROUTED]
  set count 0
  $::path_iterator begin $wire
  while {[$::path_iterator getNextPath $::path]} {
    while {[$::path_iterator getNextShape $::path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $::path_shape]
      if {[$shape isVia]} {
        set point [odb::dbWirePathShape_point_get $::path_shape]
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set box [odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE]
      } else {
        set box [odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE]
      }
      if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        error "route_held: shape of [$net getName] at [$shape xMin] [$shape yMin] changed when held"
      }
      incr count
    }
  }
  odb::dbWire_destroy $wire
  return $count
}

set held_nets 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $listed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr held_shapes [hold_wire $net $wire]
    incr held_nets
  }
  $net setSpecial
}
puts [format "route_held: %d nets held with %d shapes, %d nets to route" $held_nets $held_shapes [dict size $listed]]

# route
set_routing_layers -signal $::env(ULC_MIN_LAYER)-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment $::env(ULC_MIN_LAYER)-$top_layer 0.25
global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $work/route_held_congestion.rpt -verbose

set iterations [expr {[info exists ::env(ULC_DRT_ITERS)] ? $::env(ULC_DRT_ITERS) : 30}]
set drc_report $work/route_held_drc.rpt
file delete $drc_report
set failed [catch {
  tee -variable route_log [list detailed_route -output_drc $drc_report -output_maze $work/route_held_maze.log \
    -droute_end_iter $iterations -or_seed 42 -drc_report_iter_step 8 -verbose 1]
} message]

# blocked pins
# A held shape that covers every access point of a listed pin stops the router (DRT-1231). The
# held nets near such a pin are named, since listing them as well lets the router move them.
set blocked 0
if {$failed} {
  foreach {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log] {
    incr blocked
    set split [string last / $pin]
    set inst [$block findInst [string map {\\ ""} [string range $pin 0 [expr {$split - 1}]]]]
    if {$inst eq "NULL"} { puts "route_held: pin $pin has no access point"; continue }
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    set pin_box [$iterm getBBox]
    set near {}
    foreach net [$block getNets] {
      if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box xMax] >= [$pin_box xMin] - 200 && [$box xMin] <= [$pin_box xMax] + 200 &&
              [$box yMax] >= [$pin_box yMin] - 200 && [$box yMin] <= [$pin_box yMax] + 200} {
            lappend near [$net getName]
            break
          }
        }
      }
    }
    puts "route_held: pin $pin has no access point, held nets within 0.2 um: [lsort -unique $near]"
  }
  if {$blocked} { puts "route_held: listing the nets named above as changed routes them as well" }
  error "route_held: detailed route stopped: $message"
}

# Violations that the route leaves are repaired in the spliced block, where the held nets are
# ordinary nets again.
if {![file exists $drc_report]} { error "route_held: no DRC report from the detailed route" }
set report [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "route_held: $violations violations after the detailed route"

# wiring of the listed nets
# Each net is written as the opcodes of its wire, and each block via by its definition, so that
# route_splice.tcl can encode them again in the input database.

set decoder [odb::dbWireDecoder]
set vias {}
set unrouted {}
set dump [open $work/route_held_wiring.tcl w]
dict for {name net} $listed {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend unrouted $name }
    continue
  }
  set ops {}
  $decoder begin $wire
  while {1} {
    set opcode [$decoder next]
    switch -- $opcode \
      $odb::dbWireDecoder_PATH {
        lappend ops [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      } $odb::dbWireDecoder_RULE {
        set last [lindex $ops end]
        lappend last [[[$decoder getRule] getNonDefaultRule] getName]
        lset ops end $last
      } $odb::dbWireDecoder_POINT {
        lappend ops [list point {*}[$decoder getPoint]]
      } $odb::dbWireDecoder_POINT_EXT {
        lappend ops [list point {*}[$decoder getPoint_ext]]
      } $odb::dbWireDecoder_TECH_VIA {
        lappend ops [list techvia [[$decoder getTechVia] getName]]
      } $odb::dbWireDecoder_VIA {
        set via [$decoder getVia]
        dict set vias [$via getName] [via_definition $via]
        lappend ops [list via [$via getName]]
      } $odb::dbWireDecoder_RECT {
        # the decoder returns the offsets through references, which Tcl cannot pass
        set index [$decoder getJunctionId]
        lappend ops [list rect [$wire getData $index] [$wire getData [expr {$index + 1}]] \
          [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
      } $odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        lappend ops [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      } $odb::dbWireDecoder_BTERM {
        lappend ops [list bterm [[$decoder getBTerm] getName]]
      } $odb::dbWireDecoder_END_DECODE {
        break
      } default {
        error "route_held: opcode $opcode in the wire of $name is not copied"
      }
  }
  puts $dump [list net $name $ops]
}
dict for {name definition} $vias {
  puts $dump [list via $name $definition]
}
close $dump
if {[llength $unrouted]} { error "route_held: [llength $unrouted] listed nets left unrouted: [lrange $unrouted 0 9]" }
puts "route_held: wiring of [dict size $listed] nets and [dict size $vias] block vias written"
