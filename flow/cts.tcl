set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/libraries.tcl
source $flow_dir/units.tcl
source $flow_dir/legalize.tcl
source $flow_dir/port_clock.tcl
source $flow_dir/scan_order.tcl
source $flow_dir/clock_balance.tcl

read_db $::env(ULC_BUILD)/4_place.odb
source $flow_dir/settings.tcl
set ::scan_free 1
read_sdc $::env(ULC_SDC)
set block [ord::get_db_block]

# clock gate cloning
# A gate that clocks hundreds of flops spread over a unit gets a deep tree of its own, so its
# flops come late and its enable arrives early against the gate's clock pin. Each gate is split
# by location into clones of at most 16 flops within 30 um (half perimeter), placed at their
# flops' centre, which drive their flops directly as the tree's leaves. The clones share the
# original enable. Clones split by count alone spanned up to 158 um and broke the clock slew
# limit (run 08).
set gate_sinks_max 16
set gate_span_max [dbu 30.0]
set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]
proc split_sinks {sinks limit span_limit} {
  set xs [lsort -real [lmap sink $sinks { lindex $sink 1 }]]
  set ys [lsort -real [lmap sink $sinks { lindex $sink 2 }]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $sinks] <= $limit && $width + $height <= $span_limit} { return [list $sinks] }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit $span_limit] \
    [split_sinks [lrange $sorted $half end] $limit $span_limit]]
}

set clones 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
  }
  set clusters [split_sinks $sinks $gate_sinks_max $gate_span_max]
  set index 0
  foreach cluster $clusters {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $cluster { lindex $sink 1 }]] / double([llength $cluster]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $cluster { lindex $sink 2 }]] / double([llength $cluster]))}]
    if {$index == 0} {
      set clone $gate
      $gate swapMaster $gate_master
    } else {
      set clone [odb::dbInst_create $block $gate_master "[$gate getName]_$index"]
      set net [odb::dbNet_create $block "[$gated_net getName]_$index"]
      $net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$clone findITerm GCLK] connect $net
      foreach sink $cluster {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr index
  }
}
puts "cts: $clones clock gate clones"
global_connect

# scan order by clock group
# Chains stitched by location alone put three of every four clk flops after a flop on another
# clock net, and each of the 387 scan inputs below the hold margin at FF on run 10's SPEF was
# one of those, so the chains are stitched again on the clones.
restitch_clk_chains $block 10.0 5.0

# SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the
# flops, which costs hold buffers on every SRAM input. Their clock pins are taken off the port
# net here and hung on the nearest register leaf after the tree is built.
set ram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend ram_clock_pins [list $pin [[$pin getNet] getName]]
  $pin disconnect
}

# sinks of the port nets, to be checked once the tree is built
set port_sinks {}
foreach port {clk hclk} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    lappend port_sinks [list $iterm $port]
  }
}

# tree
# LVT buffers only, built from the core centre outwards as an H-tree. Only the port nets get a
# tree, so the gates stay the leaves. Left to its own choice, the builder made 436 leaf buffers,
# most of them driving two or three gates, under 481 tree buffers. Clusters of up to 12 sinks
# within 25 um gave 150 leaves under 184 tree buffers, and the clock network's power on the
# global routes fell from 6.03 to 4.48 mW (run 19). The builder's dummy loads, 307 cells of clock
# load in run 17, are left out.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_L -clk_nets {clk hclk} -no_insertion_delay \
  -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 25 -repair_clock_nets -dont_use_dummy_load

# SRAM clock pins onto the register tree
# Each SRAM gets a buffer of its own, driven from the net that feeds the nearest ungated leaf
# buffer, so that the SRAM is clocked at the same depth as the flops. The buffer stands beside
# that net's driver and drives the SRAM pin over a wire of its own. Standing at the SRAM pin, at
# the far end of a trunk net of 80 um, it saw a 169 ps input slew at FF, and the SRAMs were
# clocked 70 ps later than estimated here, which cost 212 hold misses on SRAM inputs (run 09).
proc ungated_leaf {inst port} {
  set current $inst
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [[$current findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} { return 1 }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set current [$driver getInst]
    if {![string match BUF* [[$current getMaster] getName]]} { return 0 }
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  lappend leaves [list $inst $x $y]
}

# nearest ungated leaf of a port clock, as {instance distance}
proc nearest_leaf {leaves port sink_x sink_y} {
  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    lassign $leaf inst x y
    set distance [expr {abs($x - $sink_x) + abs($y - $sink_y)}]
    if {$distance < $best_distance && [ungated_leaf $inst $port]} {
      set best $inst
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# sinks left off the tree
# The tree builder left one clock gate clone with its clock pin unconnected in run 09, so its
# flops had no clock. Every sink of a port net that has no net after the tree is hung on the
# nearest ungated leaf of its clock.
foreach entry $port_sinks {
  lassign $entry iterm port
  if {[$iterm getNet] ne "NULL"} continue
  lassign [[$iterm getInst] getLocation] sink_x sink_y
  lassign [nearest_leaf $leaves $port $sink_x $sink_y] best best_distance
  if {$best eq ""} { error "cts: no ungated $port leaf for [[$iterm getInst] getName]" }
  $iterm connect [[$best findITerm Y] getNet]
  puts [format "cts: %s/%s left off the tree, hung on %s, %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [um $best_distance]]
}

set ram_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
foreach entry $ram_clock_pins {
  lassign $entry pin port
  set ram [$pin getInst]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  lassign [nearest_leaf $leaves $port $pin_x $pin_y] best best_distance
  if {$best eq ""} { error "cts: no ungated $port leaf for [$ram getName]" }
  set trunk [[$best findITerm A] getNet]
  set driver [[$trunk getFirstOutput] getInst]
  lassign [$driver getLocation] x y
  set name [regsub -all {[^A-Za-z0-9]+} [$ram getName] _]
  set buffer [odb::dbInst_create $block $ram_buffer clkbuf_ram_$name]
  set net [odb::dbNet_create $block clk_ram_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $trunk
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clocked from %s beside %s, %.1f um from the pin" [$ram getName] [$trunk getName] \
    [$driver getName] [um [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]]
}
global_connect

# tree cells in LVT
# The tree's wire repair may pick an SLVT buffer for the port net. Every buffer on a clock net
# is swapped to its LVT twin, which has the same footprint.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(BUF.*)_SL$} [$master getName] -> base]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  $inst swapMaster [[ord::get_db] findMaster ${base}_L]
  puts "cts: [$inst getName] to ${base}_L"
}

# tree balancing on global routes
set ::clock_tree_built 1
read_sdc $::env(ULC_SDC)
legalize $block 1
if {$::env(ULC_CLOCK_BALANCE)} {
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -congestion_iterations 10 -allow_congestion
  estimate_parasitics -global_routing
  balance_clock_tree $block
  legalize $block 1
}
global_connect

# port registers
# The SDC is read again so that the port budgets count from the mean clock arrival, once before
# the port registers are balanced and once after.
read_sdc $::env(ULC_SDC)
estimate_parasitics -placement
set ::port_clock_stage cts
balance_port_clocks $block clk 10 5 1
read_sdc $::env(ULC_SDC)

# timing against the built tree
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair
# Hold is repaired on global routes, whose estimate came within 7.5 ps of the routed block at
# the 1st percentile of the hold endpoints (run 17), where the placement estimate of the tree
# stage added hold cells for the skew of its own wires.
repair_design
repair_timing -setup -repair_tns 100 -max_utilization 75
legalize $block 1
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_utilization 75
legalize $block 1
global_connect
check_placement -verbose
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_db $::env(ULC_BUILD)/5_cts.odb
