# walk items {key x y} in rows of bin um, west to east and back, so that neighbours in the
# order are neighbours on the die
proc serpentine_order {items bin} {
  set keyed {}
  foreach item $items {
    lassign $item key x y
    set row [expr {int([um $y] / $bin)}]
    set along [expr {$row % 2 ? -[um $x] : [um $x]}]
    lappend keyed [list $row $along $key]
  }
  return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }]
}

proc serpentine {insts bin} {
  return [serpentine_order [lmap inst $insts { list $inst {*}[$inst getLocation] }] $bin]
}

# A chain must not end on the first stage of a synchronizer, whose D comes from the other clock
# through at most a reset gate or two.
proc crossing_cone {iterm clock depth} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth > 3} { return 0 }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return 0 }
  set source [$driver getInst]
  if {[$source findITerm CLK] ne "NULL" && [[$source getMaster] isSequential]} {
    return [expr {[clock_source [$source findITerm CLK]] ne $clock}]
  }
  foreach input [$source getITerms] {
    if {[$input isInputSignal] && [crossing_cone $input $clock [expr {$depth + 1}]]} { return 1 }
  }
  return 0
}

proc first_stage {inst} {
  return [crossing_cone [$inst findITerm D] [clock_source [$inst findITerm CLK]] 0]
}

# a chain's flops, with a synchronizer's first stage moved away from its end
proc chain_end_safe {flops} {
  set last [expr {[llength $flops] - 1}]
  for {set index $last} {$index > 0 && [first_stage [lindex $flops $index]]} {incr index -1} {}
  if {$index != $last} {
    set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
  }
  return $flops
}

# clk chains 0 to 6 in equal lengths from one order of the clk flops
proc clk_chains {flops} {
  set chains {}
  set count [llength $flops]
  for {set chain 0} {$chain < 7} {incr chain} {
    lappend chains [chain_end_safe [lrange $flops [expr {$chain * $count / 7}] [expr {($chain + 1) * $count / 7 - 1}]]]
  }
  return $chains
}

# the port or flop that feeds a scan input, through buffers and inverters
proc scan_source {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set iterm [[$driver getInst] findITerm A]
    if {$iterm eq "NULL"} { return [[$driver getInst] getName] }
  }
  return ""
}

# links of a chain order whose two flops share a clock net
proc same_clock_links {flops} {
  set same 0
  set previous ""
  foreach flop $flops {
    set net [[$flop findITerm CLK] getNet]
    if {$previous ne "" && $net eq $previous} { incr same }
    set previous $net
  }
  return $same
}

# The clk chains are stitched again once the clock gates have been cloned, group by group. A
# group is the flops of one gate clone, or a single flop of the port net. The groups are walked
# by their centres and the flops of each group in rows of their own, so that a chain changes
# clock net only from one group to the next.
proc restitch_clk_chains {block bin group_bin} {
  set flops {}
  set is_flop {}
  set heads {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[clock_source [$inst findITerm CLK]] ne "clk"} continue
    lappend flops $inst
    dict set is_flop [$inst getName] 1
    if {[regexp {^scan_in\[([0-6])\]$} [scan_source [$inst findITerm SI]] -> chain]} {
      dict set heads $chain [[$inst findITerm SI] getNet]
    }
  }
  if {[dict size $heads] != 7} { error "scan: [dict size $heads] clk chain heads found, not 7" }

  # groups by clock net
  set groups {}
  foreach inst $flops {
    set net [[$inst findITerm CLK] getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      dict lappend groups [$net getName] $inst
    } else {
      dict lappend groups [$inst getName] $inst
    }
  }
  set centres {}
  dict for {key members} $groups {
    set x 0
    set y 0
    foreach inst $members {
      lassign [$inst getLocation] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
    lappend centres [list $key [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  }
  set order {}
  foreach key [serpentine_order $centres $bin] {
    lappend order {*}[serpentine [dict get $groups $key] $group_bin]
  }

  # old chains
  set old_same 0
  for {set chain 0} {$chain < 7} {incr chain} {
    set walk {}
    set net [dict get $heads $chain]
    while {1} {
      set next ""
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [dict exists $is_flop [[$iterm getInst] getName]]} {
          set next [$iterm getInst]
        }
      }
      if {$next eq ""} break
      lappend walk $next
      set net [[$next findITerm QN] getNet]
    }
    incr old_same [same_clock_links $walk]
  }

  # stitch
  set old_nets {}
  foreach inst $flops {
    set serial [$inst findITerm SI]
    dict set old_nets [[$serial getNet] getName] 1
    $serial disconnect
  }
  set new_same 0
  set chain 0
  foreach members [clk_chains $order] {
    set previous [dict get $heads $chain]
    foreach flop $members {
      [$flop findITerm SI] connect $previous
      set output [$flop findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain_${chain}_[$flop getId]"]
        $output connect $previous
      }
    }
    set tail [[$block findInst scan_out_gate_$chain] findITerm A]
    dict set old_nets [[$tail getNet] getName] 1
    $tail disconnect
    $tail connect $previous
    incr new_same [same_clock_links $members]
    puts "scan: chain $chain has [llength $members] flops"
    incr chain
  }

  # buffers of the old chains that drive nothing now
  set removed 0
  set pending [dict keys $old_nets]
  while {[llength $pending]} {
    set name [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { incr loads }
    }
    if {$loads} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { odb::dbNet_destroy $net; continue }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} continue
    set input_net [$input getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$input_net ne "NULL"} { lappend pending [$input_net getName] }
  }
  puts "scan: [llength $flops] clk flops stitched by clock group, $new_same links on one clock net (before $old_same), $removed buffers removed"
}
