set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
set work $::env(ULC_ECO_ROUTE_WORK)
set top_layer [expr {[info exists ::env(ULC_ECO_ROUTE_TOP)] ? $::env(ULC_ECO_ROUTE_TOP) : "M6"}]

proc listed_nets {block} {
  set listed {}
  set names [open $::env(ULC_ECO_ROUTE_NETS)]
  foreach name [split [read $names] "\n"] {
    set name [string trim $name]
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "route_held: listed net $name is not in the block" }
    dict set listed [$net getName] $net
  }
  close $names
  return $listed
}

# rule check of the spliced block
# The router does not hold a new wire to the end-of-line and corner rules of a special wire's
# edges, so the spliced block, where the held nets are ordinary nets again, is checked with the
# router's checker. A single box around all listed nets needed several times the memory of the
# route, so the check runs on the 20 um tiles that the listed wires cross, each widened by 1 um.
# A marker counts in the tile that holds its centre where that tile is checked, because the
# checker also marks shapes cut by the edge of its box.
if {$::env(ULC_ECO_ROUTE_STEP) eq "check"} {
  read_db $work/route_splice.odb
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
  }
  set listed [listed_nets $block]
  set units [$block getDbUnitsPerMicron]
  set step [expr {20 * $units}]
  set tiles {}
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  dict for {name net} $listed {
    if {[$net getWire] eq "NULL"} continue
    $path_iterator begin [$net getWire]
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        for {set x [expr {[$shape xMin] / $step}]} {$x <= [$shape xMax] / $step} {incr x} {
          for {set y [expr {[$shape yMin] / $step}]} {$y <= [$shape yMax] / $step} {incr y} {
            dict set tiles [list $x $y] 1
          }
        }
      }
    }
  }

  set markers {}
  foreach tile [dict keys $tiles] {
    lassign $tile column row
    set x1 [expr {$column * $step}]
    set y1 [expr {$row * $step}]
    set x2 [expr {$x1 + $step}]
    set y2 [expr {$y1 + $step}]
    set report $work/route_check_tile.rpt
    file delete $report
    drt::check_drc -box [list [expr {$x1 - $units}] [expr {$y1 - $units}] [expr {$x2 + $units}] [expr {$y2 + $units}]] \
      -output_file $report -marker_name eco_route_${column}_$row
    if {![file exists $report]} { error "route_held: no report from the rule check of tile $tile" }
    set file [open $report]
    set text [read $file]
    close $file
    foreach {- type sources layer_box} [regexp -all -inline {violation type:\s*([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = ([^\n]*)} $text] {
      if {![regexp {\(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*on Layer\s*(\S+)} $layer_box -> mx1 my1 mx2 my2 layer]} {
        error "route_held: marker box not read: $layer_box"
      }
      set centre_x [expr {($mx1 + $mx2) / 2.0 * $units}]
      set centre_y [expr {($my1 + $my2) / 2.0 * $units}]
      set home [list [expr {int(floor($centre_x / $step))}] [expr {int(floor($centre_y / $step))}]]
      if {$home ne $tile && [dict exists $tiles $home]} continue
      set nets [lmap token [regexp -all -inline {net:\S+} $sources] { string map {\\ ""} [string range $token 4 end] }]
      set new [lmap name $nets { expr {[dict exists $listed $name] ? $name : [continue]} }]
      if {![llength $new]} continue
      lappend markers [list [string trim $type] $layer [expr {round($mx1 * $units)}] [expr {round($my1 * $units)}] \
        [expr {round($mx2 * $units)}] [expr {round($my2 * $units)}] $nets]
    }
  }
  set file [open $work/route_check.txt w]
  foreach marker [lsort -unique $markers] { puts $file $marker }
  close $file
  puts "route_held: [dict size $tiles] tiles checked, [llength [lsort -unique $markers]] markers on listed nets"
  exit
}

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

# keep-outs
# Each marker that the rule check of an earlier round found between a listed and a held net
# becomes an obstruction on its layer, so that the listed net is routed clear of it.
set keepouts 0
if {[file exists $work/route_held_keepouts.txt]} {
  set file [open $work/route_held_keepouts.txt]
  foreach line [split [read $file] "\n"] {
    if {$line eq ""} continue
    lassign $line layer x1 y1 x2 y2
    odb::dbObstruction_create $block [[$block getTech] findLayer $layer] $x1 $y1 $x2 $y2
    incr keepouts
  }
  close $file
}
puts "route_held: $keepouts keep-outs"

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
# A held shape that covers every access point of a listed pin stops the router (DRT-1231), and
# a held shape can also stand in a last marker. The held nets near such a pin are named, since
# listing them as well lets the router move them.
proc held_nets_near {block rect} {
  set result {}
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box xMax] >= [$rect xMin] && [$box xMin] <= [$rect xMax] && [$box yMax] >= [$rect yMin] && [$box yMin] <= [$rect yMax]} {
          lappend result [$net getName]
          break
        }
      }
    }
  }
  return [lsort -unique $result]
}

set blocked 0
if {$failed} {
  foreach {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log] {
    incr blocked
    set split [string last / $pin]
    set inst [$block findInst [string map {\\ ""} [string range $pin 0 [expr {$split - 1}]]]]
    if {$inst eq "NULL"} { puts "route_held: pin $pin has no access point"; continue }
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    set pin_box [$iterm getBBox]
    set rect [odb::Rect]
    $rect init [expr {[$pin_box xMin] - 200}] [expr {[$pin_box yMin] - 200}] [expr {[$pin_box xMax] + 200}] [expr {[$pin_box yMax] + 200}]
    puts "route_held: pin $pin has no access point, held nets within 0.2 um: [held_nets_near $block $rect]"
  }
  if {$blocked} { puts "route_held: listing the nets named above as changed routes them as well" }
  error "route_held: detailed route stopped: $message"
}

if {![file exists $drc_report]} { error "route_held: no DRC report from the detailed route" }
set report [open $drc_report]
set markers [read $report]
close $report
set violations [regexp -all -line {^\s*violation type:} $markers]
puts "route_held: $violations violations after the detailed route"
# The held nets that the markers name are written out, so that the next round can route them
# as well.
if {$violations} {
  # A marker that names no held net, such as a cut spacing against a held via, takes the held
  # nets within 0.1 um of it.
  set neighbours {}
  set units [$block getDbUnitsPerMicron]
  foreach {- sources box} [regexp -all -inline -line {^\s*srcs: (.*)\n\s*bbox = (.*)$} $markers] {
    set named 0
    foreach source [regexp -all -inline {\S+} $sources] {
      if {![regexp {^net:(.*)$} $source -> name]} continue
      set net [$block findNet $name]
      if {$net eq "NULL" || [dict exists $listed [$net getName]] || [$net getSigType] in {POWER GROUND}} continue
      dict incr neighbours [$net getName]
      set named 1
    }
    if {$named} continue
    regexp {\(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $box -> x1 y1 x2 y2
    set rect [odb::Rect]
    $rect init [expr {round($x1 * $units) - 100}] [expr {round($y1 * $units) - 100}] [expr {round($x2 * $units) + 100}] [expr {round($y2 * $units) + 100}]
    foreach name [held_nets_near $block $rect] { dict incr neighbours $name }
  }
  set file [open $work/route_held_neighbours.txt w]
  dict for {name count} $neighbours { puts $file [list $name $count] }
  close $file
  puts "route_held: [dict size $neighbours] held nets in the markers"
  error "route_held: the detailed route left $violations violations"
}

# wiring of the listed nets
# Each net is written as the opcodes of its wire, and each block via by its definition, so that
# route_splice.tcl can encode them again in the input database.
source [file join [file dirname [info script]] route_vias.tcl]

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
