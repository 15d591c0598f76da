source [file join [file dirname [info script]] scan_order.tcl]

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

# chains 0 to 6 share the clk flops, chain 7 holds hclk
set chains [clk_chains [serpentine [dict get $domains clk] $chain_bin]]
lappend chains [chain_end_safe [serpentine [dict get $domains hclk] $chain_bin]]

set chain 0
foreach flops $chains {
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
