# clock tree balancing
# The tree builder balances its H-tree to the clock pins of the gate clones and leaf buffers,
# with the placement estimate of the wires. The groups of flops behind its leaves then spread
# by 41 ps at FF on the final SPEF, while the flops of one leaf lie within 7 ps (run 17). The
# tree is balanced on global-route parasitics, depth by depth from the root: a tree buffer whose
# flops arrive early at FF, on average, against the others of its depth gets a chain of delay
# buffers at its input. Sizing the tree's buffers moved a half of the core by -1.5 to +2.8 ps and
# a leaf by 3 ps at most, too little to balance with. Delay buffers before or behind single
# leaves left the leaf means as widely spread as before (run 19), so the leaves stay as built.

# register and SRAM clock pins driven by a clock buffer, directly or through a clock gate
proc clock_sink_pins {name} {
  set pins {}
  set net [get_nets -of_objects [get_pins $name/Y]]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match BUF* $master]} continue
    if {[string match ICG* $master]} {
      set gated [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
      foreach sink [get_pins -quiet -of_objects $gated -filter "direction==input"] {
        if {![string match BUF* [get_property [get_cells -of_objects $sink] ref_name]]} { lappend pins $sink }
      }
    } else {
      lappend pins $pin
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_min_rise]}] }
  return [expr {$sum / [llength $pins]}]
}

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {min([llength $sorted] - 1, int($fraction * [llength $sorted]))}]]
}

proc group_means {groups} {
  return [dict values [dict map {name pins} $groups { mean_arrival $pins }]]
}

proc report_leaves {leaves label} {
  set means [group_means $leaves]
  puts [format "clock balance: %s, leaf means %.1f to %.1f ps, 5th to 95th percentile %.1f to %.1f ps" $label \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] [percentile $means 0.05] [percentile $means 0.95]]
}

# delay chains at the inputs of the early nodes of a depth
# The resizer inserts buffers on placement parasitics only (EST-0104 on global routes). Only the
# new buffers are legalized and routed, since a fresh global route moved leaves by up to 13 ps.
proc delay_nodes {block groups cell step} {
  set target [percentile [group_means $groups] 0.75]
  set chains {}
  dict for {name pins} $groups {
    set count [expr {int(($target - [mean_arrival $pins]) / $step + 0.3)}]
    if {$count > 0} { dict set chains $name $count }
  }
  if {![dict size $chains]} { return [list 0 0 $target] }
  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { lappend placed $inst }
  }
  global_route -start_incremental
  estimate_parasitics -placement
  set inserted 0
  dict for {name count} $chains {
    lassign [[$block findInst $name] getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $cell -load_pins [get_pins $name/A] -location [list [um $x] [um $y]] \
        -buffer_name clkbuf_delay -net_name clknet_delay
      set driver [[[[$block findInst $name] findITerm A] getNet] getFirstOutput]
      [[[$driver getInst] findITerm Y] getNet] setSigType CLOCK
      incr inserted
    }
  }
  foreach inst $placed { $inst setPlacementStatus LOCKED }
  legalize $block 1
  foreach inst $placed { $inst setPlacementStatus PLACED }
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  return [list $inserted [dict size $chains] $target]
}

proc balance_clock_tree {block} {
  # leaf drivers, and the buffers above them by depth from the root
  set leaves {}
  set nodes {}
  set depth_of {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match BUF* [[$inst getMaster] getName]] || [string match *hclk* $name]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set pins [clock_sink_pins $name]
    if {![llength $pins]} continue
    dict set leaves $name $pins
    set above {}
    set current $inst
    while {1} {
      set driver [[[$current findITerm A] getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
      set current [$driver getInst]
      lappend above [$current getName]
    }
    set depth [llength $above]
    foreach ancestor $above {
      dict lappend nodes $ancestor {*}$pins
      dict set depth_of $ancestor $depth
      incr depth -1
    }
  }
  puts "clock balance: [dict size $leaves] leaves under [dict size $nodes] tree buffers"
  report_leaves $leaves "tree"

  foreach depth [lsort -integer -unique [dict values $depth_of]] {
    set groups [dict filter $nodes script {name pins} { expr {[dict get $depth_of $name] == $depth} }]
    if {[dict size $groups] < 2} continue
    lassign [delay_nodes $block $groups BUFx4_ASAP7_75t_L 12.0] inserted count target
    report_leaves $leaves [format "depth %d, %d delay buffers before %d of %d nodes, target %.1f ps" $depth $inserted \
      $count [dict size $groups] $target]
  }
}
