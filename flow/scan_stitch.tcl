set block [ord::get_db_block]
set enable_net [[$block findBTerm scan_en] getNet]
set chain_bin 10.0

# flops by clock
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_source [$inst findITerm CLK]]
  if {$clock ni {clk hclk}} {
    error "scan flop [$inst getName] is clocked from '$clock', which has no chain"
  }
  dict lappend domains $clock $inst
}

# walk the flops in rows of chain_bin um, west to east and back, so that neighbours in a
# chain are neighbours on the die.
proc serpentine {insts bin} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int([um $y] / $bin)}]
    set key [expr {$row % 2 ? -[um $x] : [um $x]}]
    lappend keyed [list $row $key $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }]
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

# chains 0 to 6 share the clk flops, chain 7 holds hclk
set clk_flops [serpentine [dict get $domains clk] $chain_bin]
set chains {}
set count [llength $clk_flops]
for {set chain 0} {$chain < 7} {incr chain} {
  lappend chains [lrange $clk_flops [expr {$chain * $count / 7}] [expr {($chain + 1) * $count / 7 - 1}]]
}
lappend chains [serpentine [dict get $domains hclk] $chain_bin]

set chain 0
foreach flops $chains {
  set last [expr {[llength $flops] - 1}]
  for {set index $last} {$index > 0 && [first_stage [lindex $flops $index]]} {incr index -1} {}
  if {$index != $last} {
    set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $previous
  }
  foreach flop $flops {
    set serial [$flop findITerm SI]
    $serial disconnect
    $serial connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_[$flop getId]"]
      $output connect $previous
    }
  }

  # the RTL ties scan_out low. Its tie is replaced by an AND with scan_en, so scan_out stays
  # 0 in functional mode and the chain's polarity is the only difference in shift mode.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    foreach iterm [$tied getITerms] {
      set tie [$iterm getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    odb::dbNet_destroy $tied
  }
  set out_net [odb::dbNet_create $block "scan_out_gated_$chain"]
  $scan_out connect $out_net
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_L] "scan_out_gate_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $enable_net
  [$gate findITerm Y] connect $out_net
  set core [$block getCoreArea]
  set pin [$scan_out getBBox]
  $gate setLocation [expr {[$core xMax] - [[$gate getMaster] getWidth]}] \
    [expr {max([$core yMin], min([$pin yMin], [$core yMax] - [[$gate getMaster] getHeight]))}]
  $gate setPlacementStatus PLACED

  puts "scan: chain $chain has [llength $flops] flops"
  incr chain
}
