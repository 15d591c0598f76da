proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc inside {fences x y} {
  foreach fence $fences {
    lassign $fence x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return 1 }
  }
  return 0
}

# New cells go into runs of fillers, each at the nearest site where no wire on M1 or M2 passes
# over it and one filler site is left on each side. The wires of the other nets are held in the
# route that follows, and 207 of 233 cells that the detailed placer had put under them left the
# router with over 1,000 shorts and end-of-line misses after eight rounds (run 24). Returns the
# names of the fillers taken out and of the nets whose wires must be routed again.
proc place_added {block added fill_prefix} {
  set row_height [[lindex [$block getRows] 0] getBBox]
  set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }

  # wires on M1 and M2, by row
  set wires [dict create]
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        set layer [expr {[$shape isVia] ? "" : [[$shape getTechLayer] getName]}]
        if {$layer ni {M1 M2}} continue
        set first [expr {([$shape yMin] / $row_height) * $row_height}]
        for {set y $first} {$y < [$shape yMax]} {incr y $row_height} {
          dict lappend wires $y [list [$shape xMin] [$shape xMax] [$net getName]]
        }
      }
    }
  }

  # filler runs, by row
  set fillers [dict create]
  foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      dict lappend fillers [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
  }
  set runs [dict create]
  dict for {y list} $fillers {
    set list [lsort -integer -index 0 $list]
    set run {}
    foreach filler $list {
      lassign $filler x0 x1 inst
      if {[llength $run] && [lindex $run 1] == $x0} {
        lset run 1 $x1
        lset run 2 [concat [lindex $run 2] [list $inst]]
      } else {
        if {[llength $run]} { dict lappend runs $y $run }
        set run [list $x0 $x1 [list $inst]]
      }
    }
    if {[llength $run]} { dict lappend runs $y $run }
  }
  set fences {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set removed {}
  set displaced {}
  set worst 0
  set taken [dict create]
  foreach inst $added {
    set width [[$inst getMaster] getWidth]
    lassign [center $inst] target_x target_y
    if {[inside $fences $target_x $target_y]} {
      set nearest ""
      foreach fence $fences {
        lassign $fence fx0 fy0 fx1 fy1
        foreach edge [list [list [expr {$fx0 - $width}] $target_y] [list [expr {$fx1 + $width}] $target_y] \
            [list $target_x [expr {$fy0 - $row_height}]] [list $target_x [expr {$fy1 + $row_height}]]] {
          if {[inside $fences {*}$edge]} continue
          if {$nearest eq "" || [distance $edge [list $target_x $target_y]] < [distance $nearest [list $target_x $target_y]]} {
            set nearest $edge
          }
        }
      }
      lassign $nearest target_x target_y
    }
    set best ""
    set order {}
    dict for {y list} $runs {
      set dy [expr {abs($y + $row_height / 2 - $target_y)}]
      if {$dy <= [dbu 12.0]} { lappend order [list $dy $y] }
    }
    foreach entry [lsort -integer -index 0 $order] {
      lassign $entry dy y
      if {$best ne "" && $dy >= [lindex $best 0]} break
      set list [dict get $runs $y]
      set fenced {}
      foreach fence $fences {
        lassign $fence fx0 fy0 fx1 fy1
        if {$y >= $fy0 && $y < $fy1} { lappend fenced [list $fx0 $fx1] }
      }
      set blocked {}
      set window [list [expr {$target_x - [dbu 25.0]}] [expr {$target_x + [dbu 25.0]}]]
      foreach span [expr {[dict exists $wires $y] ? [dict get $wires $y] : {}}] {
        if {[lindex $span 1] > [lindex $window 0] && [lindex $span 0] < [lindex $window 1]} { lappend blocked $span }
      }
      if {[dict exists $taken $y]} { lappend blocked {*}[dict get $taken $y] }
      foreach run $list {
        lassign $run x0 x1
        set low [expr {max($x0 + $site, [lindex $window 0])}]
        set high [expr {min($x1 - $site - $width, [lindex $window 1])}]
        if {$high < $low} continue
        set reach [expr {$target_x - $width / 2 < $low ? $low - ($target_x - $width / 2) : ($target_x - $width / 2 > $high ? ($target_x - $width / 2) - $high : 0)}]
        if {$best ne "" && $reach + $dy >= [lindex $best 0]} continue
        set origin [lindex [dict get $rows $y] 0]
        set x [expr {min(max($target_x - $width / 2, $low), $high)}]
        set x [expr {$origin + (($x - $origin) / $site) * $site}]
        if {$x < $low} { incr x $site }
        # nearest free site, searched outwards from the target
        for {set step 0} {$step <= ($high - $low) / $site} {incr step} {
          set found ""
          foreach candidate [list [expr {$x + $step * $site}] [expr {$x - $step * $site}]] {
            if {$candidate < $low || $candidate > $high} continue
            set clear 1
            foreach span [concat $blocked $fenced] {
              if {[lindex $span 1] > $candidate && [lindex $span 0] < $candidate + $width} {
                set clear 0
                break
              }
            }
            if {$clear} {
              set found $candidate
              break
            }
          }
          if {$found ne ""} break
        }
        if {$found eq ""} continue
        set cost [expr {abs($found + $width / 2 - $target_x) + $dy}]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $found $y] }
      }
    }
    # Where no site is clear, the site is chosen by distance and by the nets whose wires pass
    # over it, 4 um for each, and those nets are routed again with the changed ones.
    if {$best eq ""} {
      foreach entry [lsort -integer -index 0 $order] {
        lassign $entry dy y
        if {$dy > [dbu 12.0]} break
        set window [list [expr {$target_x - [dbu 25.0]}] [expr {$target_x + [dbu 25.0]}]]
        set blocked {}
        foreach span [expr {[dict exists $wires $y] ? [dict get $wires $y] : {}}] {
          if {[lindex $span 1] > [lindex $window 0] && [lindex $span 0] < [lindex $window 1]} { lappend blocked $span }
        }
        set hard [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
        foreach fence $fences {
          lassign $fence fx0 fy0 fx1 fy1
          if {$y >= $fy0 && $y < $fy1} { lappend hard [list $fx0 $fx1] }
        }
        set origin [lindex [dict get $rows $y] 0]
        foreach run [dict get $runs $y] {
          lassign $run x0 x1
          set low [expr {max($x0 + $site, [lindex $window 0])}]
          set high [expr {min($x1 - $site - $width, [lindex $window 1])}]
          for {set x [expr {$origin + (($low - $origin + $site - 1) / $site) * $site}]} {$x <= $high} {incr x $site} {
            set clear 1
            foreach span $hard {
              if {[lindex $span 1] > $x && [lindex $span 0] < $x + $width} { set clear 0 }
            }
            if {!$clear} continue
            set nets {}
            foreach span $blocked {
              if {[lindex $span 1] > $x && [lindex $span 0] < $x + $width && [lindex $span 2] ni $nets} { lappend nets [lindex $span 2] }
            }
            set cost [expr {abs($x + $width / 2 - $target_x) + $dy + [llength $nets] * [dbu 4.0]}]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $x $y $nets] }
          }
        }
      }
      if {$best eq ""} { error "eco place: no free site for [$inst getName] near [um $target_x] [um $target_y] um" }
      lappend displaced {*}[lindex $best 3]
      puts "eco place: [$inst getName] placed under the wires of [llength [lindex $best 3]] nets"
    }
    lassign $best cost x y
    set worst [expr {max($worst, $cost)}]
    dict lappend taken $y [list [expr {$x - $site}] [expr {$x + $width + $site}]]
    set kept {}
    foreach run [dict get $runs $y] {
      set fillers_left {}
      foreach filler [lindex $run 2] {
        set box [$filler getBBox]
        if {[$box xMax] > $x && [$box xMin] < $x + $width} {
          lappend removed [$filler getName]
          odb::dbInst_destroy $filler
        } else {
          lappend fillers_left $filler
        }
      }
      lappend kept [lreplace $run 2 2 $fillers_left]
    }
    dict set runs $y $kept
    $inst setOrient [lindex [dict get $rows $y] 2]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set displaced [lsort -unique $displaced]
  puts [format "eco place: %d cells placed, %d fillers taken out, largest move %.1f um, %d nets displaced" \
    [llength $added] [llength $removed] [um $worst] [llength $displaced]]

  # the padding is a placement aid, and the block is checked for legality alone
  set_placement_padding -global -left 0 -right 0
  filler_placement -prefix $fill_prefix {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  return [list $removed $displaced]
}
