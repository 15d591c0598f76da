set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/units.tcl

read_db $::env(ULC_DATABASE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set die [$block getDieArea]

set passed 0
set failed 0
proc check {name ok {detail ""}} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name $detail"
  } else {
    incr failed
    puts "FAIL $name $detail"
  }
}

proc inside {box region_boxes} {
  foreach outer $region_boxes {
    if {[$box xMin] >= [$outer xMin] && [$box xMax] <= [$outer xMax] &&
        [$box yMin] >= [$outer yMin] && [$box yMax] <= [$outer yMax]} {
      return 1
    }
  }
  return 0
}

# outline and utilization
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set aspect [expr {$core_width / $core_height}]
set utilization [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
check outline [expr {$aspect >= 1.5 && $aspect <= 1.7}] \
  [format "core %.1f x %.1f um, aspect %.2f (1.5 to 1.7)" $core_width $core_height $aspect]
check utilization [expr {$utilization >= 50 && $utilization <= 70}] \
  [format "%.1f%% with taps and repair (50 to 70)" $utilization]

# macros
set expected {
  sbuf0 R0 sbuf1 R0 sbuf2 MY sbuf3 MY map0 MY map1 R0 wbank0 MY wbank1 R0 wbank2 MY
}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach unit {sbuf map wbank} {
    set index [unit_index [$inst getName] $unit]
    if {$index >= 0} { dict set macros $unit$index $inst }
  }
}
check macro_count [expr {[dict size $macros] == 9}] "[dict size $macros] of 9 found"

set grid [$tech getManufacturingGrid]
set m4_tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
dict for {slot orient} $expected {
  if {![dict exists $macros $slot]} continue
  set inst [dict get $macros $slot]
  set actual [$inst getOrient]
  check orientation/$slot [expr {$actual eq $orient}] "$actual, planned $orient"
  lassign [$inst getLocation] x y
  check grid/$slot [expr {$x % $grid == 0 && $y % $grid == 0}] "origin [um $x] [um $y]"
  # R0 and MY keep the pins' y, so the pin centres follow from the bottom edge alone.
  set bottom [[$inst getBBox] yMin]
  set pin_y {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend pin_y [expr {$bottom + ([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  set off_track 0
  foreach value $pin_y {
    if {[lsearch -sorted -integer $m4_tracks $value] < 0} { incr off_track }
  }
  check track/$slot [expr {$off_track == 0}] "$off_track of [llength $pin_y] M4 pins off track"
}

# column order and stacking
# West to east: sample buffer pair, sample buffer pair, MAP0, MAP1, WB0, WB1, WB2.
set order {{sbuf0 sbuf1} {sbuf2 sbuf3} map0 map1 wbank0 wbank1 wbank2}
set last_x -1
set ordered 1
foreach column $order {
  foreach slot $column {
    if {![dict exists $macros $slot]} { set ordered 0; continue }
    set box [[dict get $macros $slot] getBBox]
    if {[$box xMin] <= $last_x} { set ordered 0 }
  }
  set last_x [$box xMin]
}
check column_order $ordered
foreach {upper lower} {sbuf0 sbuf1 sbuf2 sbuf3} {
  if {![dict exists $macros $upper] || ![dict exists $macros $lower]} continue
  check stack/$upper [expr {[[[dict get $macros $upper] getBBox] yMin] >= [[[dict get $macros $lower] getBBox] yMax]}]
}

# keep-outs
set min_channel 8.0
set edge_keepout 20.0
set halo 2.0
set boxes [lmap inst [dict values $macros] { $inst getBBox }]
set narrowest 1e9
foreach a $boxes {
  foreach b $boxes {
    if {$a eq $b} continue
    if {[$a yMax] <= [$b yMin] || [$b yMax] <= [$a yMin]} continue
    if {[$a xMax] <= [$b xMin]} {
      set narrowest [expr {min($narrowest, [um [expr {[$b xMin] - [$a xMax]}]])}]
    }
  }
}
check channels [expr {$narrowest >= $min_channel}] [format "narrowest %.2f um (at least %.0f)" $narrowest $min_channel]
set nearest 1e9
foreach box $boxes {
  set nearest [expr {min($nearest, [um [expr {[$box yMin] - [$core yMin]}]], [um [expr {[$core yMax] - [$box yMax]}]])}]
}
check edge_keepout [expr {$nearest >= $edge_keepout}] [format "nearest %.2f um to north or south (at least %.0f)" $nearest $edge_keepout]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set cell [$inst getBBox]
  foreach box $boxes {
    if {[$cell xMax] > [$box xMin] - [dbu $halo] && [$cell xMin] < [$box xMax] + [dbu $halo] &&
        [$cell yMax] > [$box yMin] - [dbu $halo] && [$cell yMin] < [$box yMax] + [dbu $halo]} {
      incr intruders
    }
  }
}
check halo [expr {$intruders == 0}] "$intruders cells within $halo um of a macro"

# pins by edge
set wrong {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [$bterm getBBox]
  if {[regexp {^(clk|rst_n|s_axis_)} $name]} {
    set ok [expr {[$box xMin] == [$die xMin]}]
  } elseif {[regexp {^psum_in_} $name]} {
    set ok [expr {[$box yMin] == [$die yMin]}]
  } elseif {[regexp {^psum_out_} $name]} {
    set ok [expr {[$box yMax] == [$die yMax]}]
  } else {
    set ok [expr {[$box xMax] == [$die xMax]}]
  }
  if {!$ok} { lappend wrong $name }
}
check pin_sides [expr {[llength $wrong] == 0}] "[llength $wrong] ports off their edge [lrange $wrong 0 4]"

set lane_x0 1e12
set lane_x1 -1e12
foreach region [$block getRegions] {
  if {![string match lanes_* [$region getName]]} continue
  foreach box [$region getBoundaries] {
    set lane_x0 [expr {min($lane_x0, [$box xMin])}]
    set lane_x1 [expr {max($lane_x1, [$box xMax])}]
  }
}
set misaligned 0
set outside 0
set chain_pins 0
foreach bterm [$block getBTerms] {
  if {![regexp {^psum_in_(.*)$} [$bterm getName] -> bit]} continue
  incr chain_pins
  set partner [$block findBTerm psum_out_$bit]
  set x [[$bterm getBBox] xCenter]
  if {$partner eq "NULL" || [[$partner getBBox] xCenter] != $x} { incr misaligned }
  if {$x < $lane_x0 || $x > $lane_x1} { incr outside }
}
check chain_pins_aligned [expr {$chain_pins > 0 && $misaligned == 0}] "$misaligned of $chain_pins bits at different x"
check chain_pins_over_lanes [expr {$outside == 0}] "$outside of $chain_pins bits outside the lanes' x range"

# register file and lane regions
set rf_region [$block findRegion regfile]
if {$rf_region eq "NULL"} {
  check rf_region 0 "no region regfile"
} else {
  check rf_region_type [expr {[$rf_region getRegionType] eq "EXCLUSIVE"}] [$rf_region getRegionType]
  set rf_boxes [$rf_region getBoundaries]
  set strays 0
  set members 0
  foreach inst [$block getInsts] {
    if {![in_unit [$inst getName] rf]} continue
    incr members
    if {![$inst isPlaced] || ![inside [$inst getBBox] $rf_boxes]} { incr strays }
  }
  check rf_cells_inside [expr {$members > 0 && $strays == 0}] "$strays of $members u_rf cells outside the region"

  set foreign 0
  foreach inst [$block getInsts] {
    if {[in_unit [$inst getName] rf] || [string match TAPCELL* [[$inst getMaster] getName]]} continue
    if {[$inst isPlaced] && [inside [$inst getBBox] $rf_boxes]} { incr foreign }
  }
  check rf_region_exclusive [expr {$foreign == 0}] "$foreign other cells inside"

  set rf_box [lindex $rf_boxes 0]
  foreach side {north south} {
    set region [$block findRegion lanes_$side]
    set abuts 0
    if {$region ne "NULL"} {
      foreach box [$region getBoundaries] {
        set touching [expr {$side eq "north" ? [$box yMin] == [$rf_box yMax] : [$box yMax] == [$rf_box yMin]}]
        if {$touching && [$box xMin] < [$rf_box xMax] && [$box xMax] > [$rf_box xMin]} { set abuts 1 }
      }
    }
    check lanes_$side\_abut $abuts
  }
}
set strays 0
set members 0
foreach inst [$block getInsts] {
  set lane [unit_index [$inst getName] lane]
  if {$lane < 0} continue
  incr members
  set group [$inst getGroup]
  if {$group eq "NULL" || ![inside [$inst getBBox] [[$group getRegion] getBoundaries]]} { incr strays }
}
check lane_cells_inside [expr {$members > 0 && $strays == 0}] "$strays of $members lane cells outside their region"

# routing layers
set flow_text [read [open $root/flow/flow.mk]]
regexp {ULC_MAX_LAYER := (\S+)} $flow_text -> max_layer
regexp {ULC_MIN_LAYER := (\S+)} $flow_text -> min_layer
check layer_settings [expr {$max_layer eq "M7" && $min_layer eq "M2"}] "signals $min_layer to $max_layer"
set top [[$tech findLayer M7] getRoutingLevel]
set high 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top} { incr high }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top} { incr high; break }
  }
}
check signal_layers [expr {$high == 0}] "$high pins or nets above M7"

# scan
set scan_flops 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} { incr scan_flops }
  if {[string match DFFHQ* $master]} { lappend plain [$inst getName] }
}
check scan_swap [expr {$scan_flops > 0 && [llength $plain] == 0}] "$scan_flops scan flops, [llength $plain] plain DFFHQ flops"

# Port buffers and repair buffers may sit anywhere on a chain, so the trace passes through them.
proc buffer_output {inst} {
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return "NULL" }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}

proc next_serial {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
        set output [buffer_output [$iterm getInst]]
        if {$output ne "NULL"} { lappend further $output }
      }
    }
    set nets $further
  }
  return "NULL"
}

proc driver_behind_buffers {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "NULL" }
    set inst [$driver getInst]
    if {[buffer_output $inst] eq "NULL"} { return $inst }
    set net [[$inst findITerm A] getNet]
  }
  return "NULL"
}

proc from_port {net port} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} { return 1 }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [buffer_output [$driver getInst]] eq "NULL"} { return 0 }
    set net [[$driver getInst] findITerm A]
    set net [$net getNet]
  }
  return 0
}

set stitched [expr {[next_serial [[$block findBTerm {scan_in[0]}] getNet]] ne "NULL"}]
if {!$stitched} {
  puts "NOTE scan chains are not stitched in this database"
} else {
  set lengths {}
  set traced 0
  for {set chain 0} {$chain < 8} {incr chain} {
    set flop [next_serial [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    set clocks {}
    set length 0
    set last "NULL"
    while {$flop ne "NULL" && $length <= $scan_flops} {
      dict set clocks [clock_source [$flop findITerm CLK]] 1
      incr length
      set last $flop
      set flop [next_serial [[$flop findITerm QN] getNet]]
    }
    set traced [expr {$traced + $length}]
    lappend lengths $length
    set planned [expr {$chain < 7 ? "clk" : "hclk"}]
    check chain$chain/clock [expr {[dict keys $clocks] eq $planned}] "$length flops on [dict keys $clocks]"
    set gated 0
    set gate [driver_behind_buffers [[$block findBTerm "scan_out\[$chain\]"] getNet]]
    if {$gate ne "NULL" && $last ne "NULL" && [string match AND2* [[$gate getMaster] getName]]} {
      set gated [expr {[driver_behind_buffers [[$gate findITerm A] getNet]] eq $last &&
                       [from_port [[$gate findITerm B] getNet] scan_en]}]
    }
    check chain$chain/scan_out $gated "scan_out is the last flop gated by scan_en"
  }
  set clk_lengths [lrange $lengths 0 6]
  set spread [expr {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths]}]
  check chain_balance [expr {$spread <= 1}] "clk chains $clk_lengths"
  check chain_coverage [expr {$traced == $scan_flops}] "$traced of $scan_flops scan flops on chains"
}

puts "floorplan check: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
