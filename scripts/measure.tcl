set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/units.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set build [setting ULC_BUILD $root/build/ulc_slice]
set database [setting ULC_DATABASE $build/6_final.odb]
set report [setting ULC_REPORT $build/reports/measured.txt]
set spef_dir [setting ULC_SPEF_DIR $build/views]
set chain_pins [setting ULC_CHAIN_PINS $build/chain_pins.csv]
set threads [setting NUM_CORES 1]
set corner [setting ULC_MEASURE_CORNER ""]
set design ulc_slice
if {![file exists $database]} {
  error "measure: no database $database"
}
foreach name {PLATFORM_DIR ULC_MIN_LAYER ULC_MAX_LAYER} {
  if {![info exists ::env($name)]} {
    error "measure: $name is not set, as flow/flow.mk sets it"
  }
}

# rows of item, corner, measured, target, result
set rows {}
proc row {item corner measured target result} {
  lappend ::rows [list $item $corner $measured $target $result]
}

source $root/flow/clock_tree.tcl

if {$corner ne ""} {
  # timing session of one corner
  if {$corner ni {slow fast}} {
    error "measure: ULC_MEASURE_CORNER is '$corner', not slow or fast"
  }
  set platform_dir $::env(PLATFORM_DIR)
  set lib_dir $platform_dir/lib/NLDM
  set_thread_count $threads
  source $platform_dir/liberty_suppressions.tcl

  # libraries
  define_corners $corner
  set code [dict get {slow SS fast FF} $corner]
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${code}_nldm_*.lib*]
    }
  }
  foreach ram {fakeram_256x64 fakeram_256x128} {
    read_liberty -corner $corner $lib_dir/$ram.lib
  }

  read_db $database
  set block [ord::get_db_block]
  source $root/flow/settings.tcl
  set tree [clock_tree_built $block]
  set ::clock_tree_built $tree
  read_sdc $root/constraints/func.sdc

  # parasitics
  # A SPEF older than the database belongs to another layout, so it counts as a miss and the
  # placement estimate stands in.
  set spef $spef_dir/${design}_$corner.spef
  if {[file exists $spef] && [file mtime $spef] >= [file mtime $database]} {
    read_spef -corner $corner $spef
    row parasitics $corner [file tail $spef] "SPEF if present" pass
  } elseif {[file exists $spef]} {
    estimate_parasitics -placement
    row parasitics $corner "[file tail $spef] older than the database" "SPEF of this database" MISS
  } else {
    estimate_parasitics -placement
    row parasitics $corner "placement estimate, no SPEF" "SPEF if present" note
  }
  set clocks [expr {$tree ? "propagated clocks" : "ideal clocks"}]

  # read ports
  # The read-port endpoints are the lane flops that register file flops reach. The scan chains
  # also run from register file flops into the lanes, so scan inputs are left out.
  set rf_flops {}
  set lane_flops {}
  foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {[in_unit $name rf]} {
      lappend rf_flops $cell
    } elseif {[unit_index $name lane] >= 0} {
      lappend lane_flops $cell
    }
  }
  set weight_pins {}
  if {[llength $rf_flops] && [llength $lane_flops]} {
    foreach path [find_timing_paths -from $rf_flops -to $lane_flops -path_delay max -endpoint_path_count 1 -group_path_count 100000] {
      set pin [get_full_name [$path pin]]
      if {![regexp {/(SI|SE)$} $pin]} { lappend weight_pins $pin }
    }
  }
  if {![llength $weight_pins]} {
    row "read ports" $corner "no path from [llength $rf_flops] register file flops to the lanes" "paths found" MISS
  } else {
    set weight_pins [get_pins $weight_pins]
    foreach check {setup hold} delay {max min} {
      set paths [find_timing_paths -to $weight_pins -path_delay $delay -group_path_count 1 -sort_by_slack]
      if {![llength $paths]} {
        row "read ports, $check" $corner "no constrained path" "slack >= 0" MISS
        continue
      }
      set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
      row "read ports, $check" $corner [format "%.1f ps to %d pins, %s" $slack [llength $weight_pins] $clocks] \
        "slack >= 0" [expr {$slack >= 0 ? "pass" : "MISS"}]
    }
  }

  # port registers
  # Insertion delay is the late clock arrival at the register clock pins, counted from the clock
  # source and so with the clock port's driving cell in it. Skew is its spread over one interface.
  if {!$tree} {
    row "port register clocks" $corner "no clock tree built" "built tree" MISS
  } else {
    set clock_pins {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
      dict set clock_pins [get_full_name [$pin instance]] $pin
    }
    set interfaces {
      {"west, stream in" in {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser}}
      {"west, stream out" out {s_axis_tready}}
      {"south, chain in" in {psum_in_*}}
      {"north, chain out" out {psum_out_*}}
      {"east, fabric in" in {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}}
      {"east, fabric out" out {hreadyout hresp hrdata[*] irq}}
    }
    foreach interface $interfaces {
      lassign $interface label direction ports
      if {$direction eq "in"} {
        set cells [get_fanout -from [get_ports $ports] -endpoints_only -flat -only_cells]
      } else {
        set cells [get_fanin -to [get_ports $ports] -startpoints_only -flat -only_cells]
      }
      set arrivals {}
      foreach cell $cells {
        set name [get_full_name $cell]
        if {![dict exists $clock_pins $name]} continue
        set arrival [get_property [dict get $clock_pins $name] arrival_max_rise]
        if {![string is double -strict $arrival]} {
          error "measure: no clock arrival at $name"
        }
        lappend arrivals $arrival
      }
      if {![llength $arrivals]} {
        row "port registers, $label" $corner "no register found" "registers found" MISS
        continue
      }
      set low [tcl::mathfunc::min {*}$arrivals]
      set high [tcl::mathfunc::max {*}$arrivals]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      row "port registers, $label" $corner \
        [format "%d flops, insertion %.1f ps (%.1f to %.1f), skew %.1f ps" [llength $arrivals] $mean $low $high [expr {$high - $low}]] \
        figure figure
    }
  }

  set file [open $::env(ULC_MEASURE_ROWS) w]
  foreach entry $rows {
    puts $file [join $entry \t]
  }
  close $file
  exit
}

read_db $database
set block [ord::get_db_block]

# register file
set rf_cells 0
set rf_macros 0
set strays {}
set rf_region [$block findRegion regfile]
set rf_boxes [expr {$rf_region eq "NULL" ? {} : [$rf_region getBoundaries]}]
foreach inst [$block getInsts] {
  if {![in_unit [$inst getName] rf]} continue
  incr rf_cells
  if {[[$inst getMaster] isBlock]} { incr rf_macros }
  set box [$inst getBBox]
  set inside 0
  if {[$inst isPlaced]} {
    foreach outer $rf_boxes {
      if {[$box xMin] >= [$outer xMin] && [$box xMax] <= [$outer xMax] &&
          [$box yMin] >= [$outer yMin] && [$box yMax] <= [$outer yMax]} {
        set inside 1
      }
    }
  }
  if {!$inside} { lappend strays [$inst getName] }
}
row "register file cells" - "$rf_cells cells, $rf_macros macros" "standard cells, no macro" \
  [expr {$rf_cells > 0 && $rf_macros == 0 ? "pass" : "MISS"}]
if {$rf_region eq "NULL"} {
  row "register file region" - "no region regfile" "region regfile" MISS
} else {
  set example [expr {[llength $strays] ? ", first [lindex $strays 0]" : ""}]
  row "register file region" - "[llength $strays] of $rf_cells cells outside regfile$example" \
    "all inside" [expr {$rf_cells > 0 && ![llength $strays] ? "pass" : "MISS"}]
}

# lane regions against the register file
set lane_regions {}
foreach inst [$block getInsts] {
  if {[unit_index [$inst getName] lane] < 0 || [$inst getGroup] eq "NULL"} continue
  set region [[$inst getGroup] getRegion]
  if {$region ne "NULL"} { dict set lane_regions [$region getName] $region }
}
if {![dict size $lane_regions]} {
  row "lane regions" - "no lane cell in a region" "lane regions abut regfile" MISS
}
dict for {name region} $lane_regions {
  set side ""
  foreach box [$region getBoundaries] {
    foreach rf_box $rf_boxes {
      if {[$box xMin] >= [$rf_box xMax] || [$box xMax] <= [$rf_box xMin]} continue
      if {[$box yMin] == [$rf_box yMax]} { set side north }
      if {[$box yMax] == [$rf_box yMin]} { set side south }
    }
  }
  row "lane region $name" - [expr {$side eq "" ? "apart from regfile" : "touches the $side edge of regfile"}] \
    "touches the north or south edge" [expr {$side eq "" ? "MISS" : "pass"}]
}

# utilization and threshold flavours
# Fill and decap are spacers and count in neither figure. Taps count in the area, not in the
# cell count.
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "CORE_SPACER"} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {$type eq "CORE_WELLTAP"} continue
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
row utilization - [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area] \
  "figure, 52% at the floorplan" figure
if {$cells == 0} {
  row "SLVT share" - "no cells" "at most 28%" MISS
} else {
  set share [expr {100.0 * $slvt / $cells}]
  row "SLVT share" - [format "%.1f%% (%d of %d cells)" $share $slvt $cells] "at most 28%" \
    [expr {$share <= 28.0 ? "pass" : "MISS"}]
}

# chain pin order
# Every chain bit must sit at one x on both edges, and at the x of the hand-off file.
if {![file exists $chain_pins]} {
  row "chain pin order" - "no file $chain_pins" "same x" MISS
} else {
  set file [open $chain_pins]
  set listed {}
  set apart {}
  set shifted {}
  set unread 0
  while {[gets $file line] >= 0} {
    if {[string match #* $line] || [string match bit,* $line] || [string trim $line] eq ""} continue
    lassign [split $line ,] bit south north x
    set south_pin [$block findBTerm $south]
    set north_pin [$block findBTerm $north]
    if {![string is double -strict $x] || $south_pin eq "NULL" || $north_pin eq "NULL"} {
      incr unread
      continue
    }
    lappend listed $south $north
    set south_x [um [[$south_pin getBBox] xCenter]]
    set north_x [um [[$north_pin getBBox] xCenter]]
    if {$south_x != $north_x} { lappend apart $bit }
    if {abs($south_x - $x) > 0.0005 || abs($north_x - $x) > 0.0005} { lappend shifted $bit }
  }
  close $file
  set unlisted {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^psum_(in|out)_} [$bterm getName]] && [lsearch -exact $listed [$bterm getName]] < 0} {
      lappend unlisted [$bterm getName]
    }
  }
  set bits [expr {[llength $listed] / 2}]
  set control [expr {[lsearch -exact $listed psum_in_valid] >= 0 && [lsearch -exact $listed psum_in_first] >= 0}]
  set measured "$bits bits, [llength $apart] apart, [llength $shifted] off the file, [llength $unlisted] unlisted, $unread unread"
  foreach {label names} [list apart $apart "off the file" $shifted unlisted $unlisted] {
    if {[llength $names]} { append measured ", $label: [join [lrange $names 0 3] " "]" }
  }
  set good [expr {$bits > 0 && $control && ![llength $apart] && ![llength $shifted] && ![llength $unlisted] && !$unread}]
  row "chain pin order" - $measured "in and out at the same x" [expr {$good ? "pass" : "MISS"}]
}

# timing at each corner, one session a corner
set report_dir [file dirname $report]
file mkdir $report_dir
foreach name {slow fast} {
  set ::env(ULC_MEASURE_CORNER) $name
  set ::env(ULC_MEASURE_ROWS) $report_dir/measure_$name.rows
  set log $report_dir/measure_$name.log
  file delete $::env(ULC_MEASURE_ROWS)
  if {[catch {exec timeout 3600 openroad -no_init -threads $threads -exit [info script] >& $log}]} {
    row "timing session" $name "failed, see [file tail $log]" "session ends cleanly" MISS
    continue
  }
  if {![file exists $::env(ULC_MEASURE_ROWS)]} {
    row "timing session" $name "wrote no results, see [file tail $log]" "session ends cleanly" MISS
    continue
  }
  set file [open $::env(ULC_MEASURE_ROWS)]
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 5} {
      row "timing session" $name "unparsed line: $line" "five fields" MISS
      continue
    }
    lappend rows $fields
  }
  close $file
}
unset ::env(ULC_MEASURE_CORNER)

# table
set widths {0 0 0 0 0}
set header {item corner measured target result}
foreach entry [linsert $rows 0 $header] {
  set widths [lmap width $widths field $entry { expr {max($width, [string length $field])} }]
}
set format [join [lmap width $widths { string cat %-$width s }] "  "]
set misses [llength [lsearch -all -index 4 $rows MISS]]
set file [open $report w]
puts $file "measured results of $database"
puts $file ""
foreach entry [linsert $rows 0 $header] {
  puts $file [string trimright [format $format {*}$entry]]
}
puts $file ""
puts $file "measure: [llength $rows] items, $misses missed"
close $file
puts [read [open $report]]
if {$misses} {
  exit 1
}
