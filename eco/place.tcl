proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Every start cell is locked, and fillers are taken out only around the new cells, so the detailed
# placer can move nothing else. A new cell belongs to no fence, so one aimed inside a fence starts
# at its nearest edge. Returns the names of the fillers taken out.
proc place_added {block added fill_prefix} {
  set status [dict create]
  foreach inst [$block getInsts] {
    if {$inst in $added} continue
    dict set status $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  foreach inst $added {
    $inst setPlacementStatus PLACED
  }

  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      foreach inst $added {
        lassign [$inst getLocation] x y
        if {$x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax]} continue
        set edges [list [list [expr {[$box xMin] - [dbu 1.0] - [[$inst getMaster] getWidth]}] $y] \
          [list [expr {[$box xMax] + [dbu 1.0]}] $y] [list $x [expr {[$box yMin] - [dbu 0.54]}]] [list $x [expr {[$box yMax] + [dbu 0.27]}]]]
        set best ""
        foreach edge $edges {
          if {$best eq "" || [distance $edge [list $x $y]] < [distance $best [list $x $y]]} { set best $edge }
        }
        $inst setLocation {*}$best
      }
    }
  }

  # fillers within 2.5 um and two rows of each new cell
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
      dict lappend rows [lindex [$inst getLocation] 1] $inst
    }
  }
  set fillers {}
  foreach inst $added {
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set x0 [expr {$x - $width - [dbu 2.5]}]
    set x1 [expr {$x + 2 * $width + [dbu 2.5]}]
    dict for {row list} $rows {
      if {$row < $y - [dbu 0.54] || $row > $y + [dbu 0.54]} continue
      foreach other $list {
        set bbox [$other getBBox]
        if {[$bbox xMax] > $x0 && [$bbox xMin] < $x1 && $other ni $fillers} { lappend fillers $other }
      }
    }
  }
  set removed {}
  foreach inst $fillers {
    lappend removed [$inst getName]
    dict unset status $inst
    odb::dbInst_destroy $inst
  }
  puts "eco place: [llength $removed] fillers taken out"

  set target [dict create]
  foreach inst $added { dict set target $inst [$inst getLocation] }
  detailed_placement
  set worst 0
  foreach inst $added {
    set worst [expr {max($worst, [distance [dict get $target $inst] [$inst getLocation]])}]
  }
  puts [format "eco place: new cells legalized, largest move %.1f um" [um $worst]]
  dict for {inst value} $status {
    $inst setPlacementStatus $value
  }

  set_placement_padding -global -left 0 -right 0
  filler_placement -prefix $fill_prefix {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  if {[info exists ::env(ULC_DPL_PAD)]} {
    set_placement_padding -global -left $::env(ULC_DPL_PAD) -right $::env(ULC_DPL_PAD)
  }
  return $removed
}
