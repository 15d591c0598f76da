# Repair buffers join no group. Those named inside u_rf or a lane are added to its region, so
# the detailed placer keeps them there and does not push them out of the fence. A buffer that
# stands inside the chain band joins it at once, since the band also holds the north port
# buffers. From the clock tree on, a buffer that stands inside any fence joins it, so that leaf
# clock buffers stay beside their registers. Other buffers left inside a fence may have to pass a whole region, so
# the displacement limit is raised. Taps and end caps stay where the floorplan put them.
# A clock leaf buffer outside the fences whose registers lie mostly in one fence is moved to the
# centre of those registers and joins that fence. The tree builder left one such leaf in the notch
# between the two boxes of the north lane region, 15 um from the centre of its registers, and
# the leaf's wires on M2 and M3 gave 90 ps of slew at TT against 60 ps (run 29).
proc leaf_to_group {inst} {
  set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
  if {[llength $outputs] != 1} { return 0 }
  set net [[lindex $outputs 0] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} { return 0 }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set sink [$iterm getInst]
    set inputs 0
    set outputs 0
    foreach pin [$sink getITerms] {
      incr inputs [$pin isInputSignal]
      incr outputs [$pin isOutputSignal]
    }
    if {$inputs == 1 && $outputs == 1} { return 0 }
    lappend sinks $sink
  }
  set members {}
  foreach sink $sinks {
    set group [$sink getGroup]
    if {$group ne "NULL"} { dict lappend members [$group getName] $sink }
  }
  dict for {name group_sinks} $members {
    if {2 * [llength $group_sinks] <= [llength $sinks]} continue
    set x 0
    set y 0
    foreach sink $group_sinks {
      lassign [$sink getLocation] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    set count [llength $group_sinks]
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    [[ord::get_db_block] findGroup $name] addInst $inst
    puts "legalize: clock leaf [$inst getName] joins $name at the centre of its $count registers there"
    return 1
  }
  return 0
}

proc legalize {block {by_location 0}} {
  set unit_groups {}
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL"} {
      dict set unit_groups [unit_index [$inst getName] lane] [$inst getGroup]
    }
  }
  set fences {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$region getGroups] 0]]
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set lane [unit_index $name lane]
    if {[in_unit $name rf]} {
      [$block findGroup regfile] addInst $inst
    } elseif {$lane >= 0 && [dict exists $unit_groups $lane]} {
      [dict get $unit_groups $lane] addInst $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getType] eq "CORE"} {
      if {$by_location && [leaf_to_group $inst]} continue
      lassign [$inst getLocation] x y
      foreach fence $fences {
        lassign $fence x0 y0 x1 y1 group
        if {($by_location || [$group getName] eq "chain") && $x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
          $group addInst $inst
          break
        }
      }
    }
  }
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    set area 0.0
    foreach inst [$group getInsts] {
      set master [$inst getMaster]
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set region_area 0.0
    foreach box [$region getBoundaries] {
      set region_area [expr {$region_area + [um [$box getDX]] * [um [$box getDY]]}]
    }
    puts [format "legalize: region %s holds %d cells at %.0f%%" [$group getName] \
      [llength [$group getInsts]] [expr {100 * $area / $region_area}]]
  }
  if {[catch {detailed_placement -max_displacement {1500 300}} message]} {
    write_db $::env(ULC_BUILD)/legalize_failed.odb
    error $message
  }
}
