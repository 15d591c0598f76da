set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/libraries.tcl
source $flow_dir/units.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach ram $ram_masters {
  read_lef $platform_dir/lef/$ram.lef
}
read_verilog $::env(ULC_NETLIST)
link_design ulc_slice
set ::scan_free 1
read_sdc $::env(ULC_SDC)
set block [ord::get_db_block]

# synthesized area
# Region sizes count each flop at the size of its scan twin, which replaces it before placement.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set rf_area 0.0
set lane_area {}
set lane_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
  }
  if {[in_unit [$inst getName] rf]} {
    set rf_area [expr {$rf_area + $area}]
  }
  set lane [unit_index [$inst getName] lane]
  if {$lane >= 0} {
    if {![dict exists $lane_area $lane]} { dict set lane_area $lane 0.0 }
    dict set lane_area $lane [expr {[dict get $lane_area $lane] + $area}]
    set lane_count [expr {max($lane_count, $lane + 1)}]
  }
}
if {$rf_area == 0 || $lane_count == 0} {
  error "no cells found under u_rf or u_lane"
}

# core outline
# Utilization counts standard cells and macros over the core. ULC_CORE_SIZE pins the outline
# once the RTL is frozen, since later netlists must not move the floorplan.
set utilization 0.52
set aspect 1.6
set row_height 0.27
set site_width 0.054
if {[info exists ::env(ULC_CORE_SIZE)] && [llength $::env(ULC_CORE_SIZE)] == 2} {
  lassign $::env(ULC_CORE_SIZE) core_width core_height
} else {
  set core_area [expr {($cell_area + $macro_area) / $utilization}]
  set core_height [expr {sqrt($core_area / $aspect)}]
  set core_width [expr {$core_area / $core_height}]
}
set core_height [expr {ceil($core_height / (8 * $row_height)) * 8 * $row_height}]
set core_width [expr {ceil($core_width / (4 * $site_width)) * 4 * $site_width}]
set margin [expr {8 * $row_height}]
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl
source $flow_dir/settings.tcl
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# macros by unit
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set slot ""
  foreach unit {sbuf map wbank} {
    set index [unit_index [$inst getName] $unit]
    if {$index >= 0} { set slot $unit$index }
  }
  if {$slot eq "" || [dict exists $macros $slot]} {
    error "macro [$inst getName] matches no free slot of the floorplan"
  }
  dict set macros $slot $inst
}
if {[dict size $macros] != 9} {
  error "found [dict size $macros] of the 9 macros: [dict keys $macros]"
}

# macro columns
# West to east, each R0 column has its pins west and each MY column east, so every column faces
# the logic that uses it. Logic gaps share the free width by weight.
set columns {
  {logic input 1.0}
  {macros {sbuf0 sbuf1} R0}
  {channel 8.0}
  {macros {sbuf2 sbuf3} MY}
  {logic read 1.2}
  {macros map0 MY}
  {logic detector 1.4}
  {macros map1 R0}
  {logic lanes 6.0}
  {macros wbank0 MY}
  {logic scaler 1.4}
  {macros wbank1 R0}
  {channel 8.0}
  {macros wbank2 MY}
  {logic registers 1.0}
}
# The sample buffers stand two to a column with a gap of six M4 tracks between them, so that
# their pins stay on the track grid. Abutted, the upper one's lowest M4 pin lay 48 nm from the
# lower one's M4 obstruction, under the 72 nm that wide metal needs, and its wire kept a spacing
# marker through every router round (run 08).
set stack_gap 0.288
set band_height [expr {84.0 + $stack_gap}]
set halo 2.0
set min_channel 8.0
set edge_keepout 20.0
set fixed_width 0.0
set weights 0.0
foreach column $columns {
  lassign $column kind what value
  switch $kind {
    macros  { set fixed_width [expr {$fixed_width + [um [[[dict get $macros [lindex $what 0]] getMaster] getWidth]]}] }
    channel { set fixed_width [expr {$fixed_width + $what}] }
    logic   { set weights [expr {$weights + $value}] }
  }
}
set free_width [expr {$core_width - $fixed_width}]
set band_y0 [expr {$core_y0 + round(($core_height - $band_height) / 2 / $row_height) * $row_height}]
set band_y1 [expr {$band_y0 + $band_height}]
if {$band_y0 - $core_y0 < $edge_keepout || $core_y1 - $band_y1 < $edge_keepout} {
  error "core height $core_height leaves under $edge_keepout um beside the macro band"
}

set gaps {}
set x $core_x0
foreach column $columns {
  lassign $column kind what value
  switch $kind {
    logic {
      set gap [expr {$free_width * $value / $weights}]
      if {$gap < $min_channel} {
        error "logic gap $what is [format %.1f $gap] um, under $min_channel"
      }
      dict set gaps $what [list $x [expr {$x + $gap}]]
      set x [expr {$x + $gap}]
    }
    channel {
      set x [expr {$x + $what}]
    }
    macros {
      set x [expr {round($x / $site_width) * $site_width}]
      set y $band_y1
      foreach slot $what {
        set inst [dict get $macros $slot]
        set y [expr {$y - [um [[$inst getMaster] getHeight]]}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $value
        $inst setPlacementStatus FIRM
        set y [expr {$y - $stack_gap}]
      }
      set x [expr {$x + [um [[$inst getMaster] getWidth]]}]
    }
  }
}

# register file and lane regions
# The register file sits alone in the middle of the lane column, and the lanes abut it north
# and south. Beyond the macro band the lane regions widen over the neighbouring columns. The lane
# regions are exclusive as well, since the detailed placer keeps every other cell out of any region.
# The read muxes need more wiring than the cells' area suggests: at 60% the register file region
# overflowed global routing by 3,900 tracks, so it is sized at 50%.
set rf_density 0.50
# The lanes at 52% stay under the placer's target density once their cells are padded.
set lane_density 0.52
set port_band 8.1
lassign [dict get $gaps lanes] lanes_x0 lanes_x1
set column_x0 [expr {ceil(($lanes_x0 + $halo) / $site_width) * $site_width}]
set column_x1 [expr {floor(($lanes_x1 - $halo) / $site_width) * $site_width}]
set column_width [expr {$column_x1 - $column_x0}]
set rf_height [expr {ceil($rf_area / $rf_density / $column_width / $row_height) * $row_height}]
set middle [expr {round(($band_y0 + $band_y1) / 2 / $row_height) * $row_height}]
set rf_y0 [expr {$middle - round($rf_height / 2 / $row_height) * $row_height}]
set rf_y1 [expr {$rf_y0 + $rf_height}]
if {$rf_y0 < $core_y0 + $port_band + 5.0 || $rf_y1 > $core_y1 - $port_band - 5.0} {
  error "register file region of [format %.1f $rf_height] um leaves no room for the lanes"
}

proc fence {name type boxes} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType $type
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  }
  return [odb::dbGroup_create $region $name]
}

set rf_group [fence regfile EXCLUSIVE [list [list $column_x0 $rf_y0 $column_x1 $rf_y1]]]

# region edges must fall on row boundaries, and the band's top edge does not.
set band_row_y1 [expr {ceil($band_y1 / $row_height - 1e-6) * $row_height}]
set north_lanes [expr {($lane_count + 1) / 2}]
foreach side {north south} {
  set area 0.0
  dict for {lane value} $lane_area {
    if {($lane < $north_lanes) == ($side eq "north")} {
      set area [expr {$area + $value}]
    }
  }
  set needed [expr {$area / $lane_density}]
  if {$side eq "north"} {
    set inner_y0 $rf_y1
    set inner_y1 [expr {max($rf_y1, $band_row_y1)}]
    set outer_y0 $inner_y1
    set outer_y1 [expr {$core_y1 - $port_band}]
  } else {
    set inner_y0 [expr {min($rf_y0, $band_y0)}]
    set inner_y1 $rf_y0
    set outer_y0 [expr {$core_y0 + $port_band}]
    set outer_y1 $inner_y0
  }
  set inner_area [expr {$column_width * ($inner_y1 - $inner_y0)}]
  set boxes {}
  if {$inner_area > 0} {
    lappend boxes [list $column_x0 $inner_y0 $column_x1 $inner_y1]
  }
  if {$needed > $inner_area} {
    set width [expr {max($column_width, ($needed - $inner_area) / ($outer_y1 - $outer_y0))}]
    set center [expr {($column_x0 + $column_x1) / 2}]
    set x0 [expr {max($core_x0, floor(($center - $width / 2) / $site_width) * $site_width)}]
    set x1 [expr {min($core_x1, $x0 + ceil($width / $site_width) * $site_width)}]
    lappend boxes [list $x0 $outer_y0 $x1 $outer_y1]
  }
  dict set lane_groups $side [fence lanes_$side EXCLUSIVE $boxes]
  dict set lane_boxes $side $boxes
}

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[in_unit $name rf]} {
    $rf_group addInst $inst
    continue
  }
  set lane [unit_index $name lane]
  if {$lane >= 0} {
    [dict get $lane_groups [expr {$lane < $north_lanes ? "north" : "south"}]] addInst $inst
  }
}

# chain output stage
# Every chain cell but the south port register is fenced into the band between the north lane
# region and the north edge. The pairing select, with its fanout of 192, the local results and the
# adders must meet in one cycle beside the north port register, while a beat has a whole cycle to
# cross from the south port register. Left free, the placer once split the stage between both
# edges, with the middle registers 3 to 123 um from the south edge and -139 ps of setup (run 29).
set chain_y0 [expr {$core_y1 - $port_band}]
set chain_group [fence chain EXCLUSIVE [list [list $core_x0 $chain_y0 $core_x1 $core_y1]]]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[in_unit $name chain] && ![regexp {^u_chain[./]in_} $name]} {
    $chain_group addInst $inst
  }
}

# chain pins
# Bit i of psum_in and psum_out share one x, so that slices stacked north to south connect by
# straight wires. The pins spread over the lanes' x range on M5 tracks. They are one track wide,
# since the deck forbids M5 shapes whose width is an even multiple of 24 nm (M5.W.3).
set chain_x0 $core_x1
set chain_x1 $core_x0
dict for {side boxes} $lane_boxes {
  foreach box $boxes {
    set chain_x0 [expr {min($chain_x0, [lindex $box 0])}]
    set chain_x1 [expr {max($chain_x1, [lindex $box 2])}]
  }
}
set chain_bits {}
foreach bterm [$block getBTerms] {
  if {[regexp {^psum_in_(.*)$} [$bterm getName] -> bit]} {
    lappend chain_bits $bit
  }
}
set chain_bits [lsort -dictionary $chain_bits]
set track_pitch 0.048
set track_offset 0.012
set pitch [expr {floor(($chain_x1 - $chain_x0) / [llength $chain_bits] / $track_pitch) * $track_pitch}]
if {$pitch < 2 * $track_pitch} {
  error "lane x range of [format %.1f [expr {$chain_x1 - $chain_x0}]] um is too narrow for [llength $chain_bits] chain pins"
}
set first [expr {($chain_x0 + $chain_x1 - $pitch * ([llength $chain_bits] - 1)) / 2}]
set first [expr {round(($first - $track_offset) / $track_pitch) * $track_pitch + $track_offset}]
set die_y1 [expr {$core_y1 + $margin}]
foreach bit $chain_bits {
  place_pin -pin_name psum_in_$bit -layer M5 -location [list $first 0] -pin_size {0.024 0.384} -force_to_die_boundary
  place_pin -pin_name psum_out_$bit -layer M5 -location [list $first $die_y1] -pin_size {0.024 0.384} -force_to_die_boundary
  set first [expr {$first + $pitch}]
}

# other pins by edge
set west_pins {}
set east_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(clk|rst_n|s_axis_)} $name]} {
    lappend west_pins $name
  } elseif {[regexp {^(h|irq|scan_|test_mode)} $name]} {
    lappend east_pins $name
  } elseif {![regexp {^psum_} $name]} {
    error "port $name has no edge in the floorplan"
  }
}
set_io_pin_constraint -region left:* -pin_names $west_pins
set_io_pin_constraint -region right:* -pin_names $east_pins
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 10 -min_distance 2 -min_distance_in_tracks

# hand-off pin order
file mkdir $::env(ULC_BUILD)
set order [open $::env(ULC_BUILD)/chain_pins.csv w]
puts $order "# generated by flow/floorplan.tcl from the placed pins of ulc_slice"
puts $order "bit,south_pin,north_pin,x_um"
foreach bit $chain_bits {
  set south [[$block findBTerm psum_in_$bit] getBBox]
  set north [[$block findBTerm psum_out_$bit] getBBox]
  if {[$south xCenter] != [$north xCenter]} {
    error "psum_in_$bit and psum_out_$bit are not at the same x"
  }
  puts $order [format "%s,psum_in_%s,psum_out_%s,%.3f" $bit $bit $bit [um [$south xCenter]]]
}
close $order

# keep-outs and taps
# Rows are cut around each macro by its halo, which is the keep-out, and every row piece beside
# a macro gets end taps. No placement blockage is drawn there, because the global placer counts
# blockages as fixed area inside every region and then fails on a negative density.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

write_db $::env(ULC_BUILD)/2_floorplan.odb
