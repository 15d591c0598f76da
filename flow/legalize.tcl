# Repair buffers join no group. Those named inside u_rf or a lane are added to its region, so
# the detailed placer keeps them there and does not push them out of the fence. A buffer that
# stands inside the chain band joins it at once, since the band also holds the north port
# buffers. From the clock tree on, a buffer that stands inside any fence joins it, so that leaf
# clock buffers stay beside their registers. Other buffers left inside a fence may have to pass a whole region, so
# the displacement limit is raised. Taps and end caps stay where the floorplan put them.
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
