set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/units.tcl
source $root/flow/clock_tree.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set build [setting ULC_BUILD $root/build/ulc_slice]
set database [setting ULC_DATABASE $build/6_final.odb]
set report [setting ULC_REPORT $build/reports/clock.txt]
set activity [setting ULC_ACTIVITY ""]
set estimate [setting ULC_ESTIMATE ""]
set stages [setting ULC_STAGES ""]
set sdc [setting ULC_SDC $root/constraints/func.sdc]
set threads [setting NUM_CORES 1]
set corner [setting ULC_CLOCK_CORNER ""]
set corners {SS TT FF}
set spef_limit [setting ULC_SPEF_UNANNOTATED_MAX 0]

# The final activity also serves the stage databases, which lack only the pins of cells that later
# stages add or rename. A rebuilt tree adds many, and its pins take the clock's activity anyway.
set activity_limit [setting ULC_ACTIVITY_UNANNOTATED_MAX_PCT 5]

proc fail {message} {
  puts "clock_report: $message"
  exit 1
}

# unit of a cell, the instance name up to the first level
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  set slash [string first / $name]
  if {$slash < 0} { return top }
  return [string range $name 0 [expr {$slash - 1}]]
}

# The resizer names its hold buffers holdN, under the module path of the net it repairs, and
# the repair stage names its delay cells eco_hold_ROUND_N.
proc is_hold_cell {name} {
  return [regexp {(^|/)(hold[0-9]+|eco_hold_[0-9]+_[0-9]+)$} $name]
}

proc area_um2 {inst} {
  set master [$inst getMaster]
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# clock network
# Every cell reached from the clock ports through buffers, inverters, clock gates and other
# combinational cells, as a dict of instance name to kind. Register and SRAM clock pins end the
# walk, and so does a clock that reaches the data pin of a register.
proc clock_network {block} {
  set network [dict create]
  set nets {}
  foreach port {clk hclk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fail "no clock port $port" }
    lappend nets [$bterm getNet]
  }
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [$inst getName]
      set leaf [lindex [split [string map {\\ {}} $name] /] end]
      set master [$inst getMaster]
      set cell [$master getName]
      if {[dict exists $network $name] || [$master isBlock]} continue
      if {[string match ICG* $cell]} {
        set kind "clock gates"
        if {[regexp {^(.*)_\d+$} $name -> base] && [$block findInst $base] ne "NULL" &&
            [string match ICG* [[[$block findInst $base] getMaster] getName]]} {
          set kind "clock gate clones"
        }
      } elseif {[$master findMTerm CLK] ne "NULL"} {
        continue
      } elseif {[string match clkbuf_ram_* $leaf]} {
        set kind "SRAM clock buffers"
      } elseif {[string match clkbuf_port_* $leaf]} {
        set kind "port register balancing buffers"
      } elseif {[string match clkbuf_* $leaf]} {
        set kind "tree buffers"
      } elseif {[string match clkload* $leaf]} {
        set kind "tree load cells"
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell] && [regexp {^([A-Za-z_]*[A-Za-z])} $leaf -> prefix]} {
        set kind "other buffers ($prefix)"
      } else {
        set kind "other cells ($cell)"
      }
      dict set network $name $kind
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return $network
}

# percentile by linear interpolation on the sorted values
proc percentile {sorted fraction} {
  set position [expr {$fraction * ([llength $sorted] - 1)}]
  set low [expr {int(floor($position))}]
  set high [expr {min($low + 1, [llength $sorted] - 1)}]
  set weight [expr {$position - $low}]
  return [expr {(1 - $weight) * [lindex $sorted $low] + $weight * [lindex $sorted $high]}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

if {$corner ne ""} {
  # timing session of one corner
  if {$corner ni $corners} { fail "ULC_CLOCK_CORNER is '$corner', not one of $corners" }
  set platform_dir $::env(PLATFORM_DIR)
  set lib_dir $platform_dir/lib/NLDM
  set_thread_count $threads
  source $platform_dir/liberty_suppressions.tcl

  # libraries
  # The SRAMs ship one typical view, which stands in at every corner.
  define_corners $corner
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set files [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
      if {[llength $files] != 1} { fail "$corner: [llength $files] Liberty files for $group $vt" }
      read_liberty -corner $corner [lindex $files 0]
    }
  }
  foreach ram {fakeram_256x64 fakeram_256x128} {
    read_liberty -corner $corner $lib_dir/$ram.lib
  }

  read_db $database
  set block [ord::get_db_block]
  source $root/flow/settings.tcl
  if {![clock_tree_built $block]} { fail "$corner: no clock tree in $database" }
  set ::clock_tree_built 1
  read_sdc $sdc

  # parasitics
  set spef [setting ULC_SPEF_$corner ""]
  sta::redirect_string_begin
  if {$spef ne ""} {
    read_spef $spef
  } elseif {$estimate eq "placement"} {
    estimate_parasitics -placement
  } elseif {$estimate eq "global_route"} {
    estimate_parasitics -global_routing
  } else {
    sta::redirect_string_end
    fail "$corner: neither ULC_SPEF_$corner nor ULC_ESTIMATE (placement or global_route) is set"
  }
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "$corner: unparsed parasitic annotation report"
  }

  # Outputs that drive no load (clock tree load cells, unread SRAM data bits, unread inputs)
  # have no parasitics in any SPEF, so only loaded drivers are counted.
  set loaded {}
  foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set slash [string last / $name]
    set net NULL
    if {$slash < 0} {
      set bterm [$block findBTerm $name]
      if {$bterm ne "NULL"} { set net [$bterm getNet] }
    } else {
      set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL" || [set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]] eq "NULL"} {
        fail "$corner: unannotated driver $name not found"
      }
      set net [$iterm getNet]
    }
    if {$net eq "NULL"} continue
    set loads [llength [lsearch -all [lmap iterm [$net getITerms] { $iterm isInputSignal }] 1]]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { incr loads }
    }
    if {$loads} { lappend loaded $name }
  }
  set source [expr {$spef ne "" ? $spef : "$estimate estimate"}]
  puts "$corner: $unannotated drivers unannotated and $partial partially, [llength $loaded] of them with loads"
  if {$spef ne "" && [llength $loaded] > $spef_limit} {
    fail "$corner: $source leaves [llength $loaded] loaded drivers without parasitics or with partial ones,\
      more than $spef_limit, first [lindex $loaded 0]"
  }
  set rows [open $::env(ULC_CLOCK_ROWS) w]
  puts $rows "parasitics\t$source\t[expr {$unannotated + $partial}]\t[llength $loaded]"

  # register and SRAM clock pins
  # The late arrival of the active edge is taken, from the clock port with its driving cell and
  # with the SDC's derates, as the port clock balancing reads it.
  set falling {}
  foreach pin [all_registers -fall_clock [all_clocks] -clock_pins] {
    dict set falling [get_full_name $pin] 1
  }

  # the timer counts the SRAMs among the registers
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} { lappend pins $pin flop }
  }
  set rams 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { incr rams }
  }
  set ram_pins [get_pins -of_objects [get_cells -filter "ref_name=~fakeram_*" *] -filter "lib_pin_name==clk"]
  if {[llength $ram_pins] != $rams} { fail "$corner: $rams SRAMs but [llength $ram_pins] SRAM clock pins" }
  foreach pin $ram_pins {
    lappend pins $pin SRAM
  }
  set unclocked {}
  foreach {pin kind} $pins {
    set name [get_full_name $pin]
    set clocks [get_property $pin clocks]
    set edge [expr {[dict exists $falling $name] ? "fall" : "rise"}]
    set arrival [get_property $pin arrival_max_$edge]
    if {[llength $clocks] != 1 || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
      lappend unclocked $name
      continue
    }
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    puts $rows [format "%s\t%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%s" $kind [get_full_name $clocks] \
      [unit_of [get_full_name [$pin instance]]] $edge \
      [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] $arrival $name]
  }
  if {[llength $unclocked]} {
    fail "$corner: [llength $unclocked] of [expr {[llength $pins] / 2}] registers have no clock arrival, first [lindex $unclocked 0]"
  }

  # power on the workload
  if {$corner eq "TT"} {
    if {$activity eq ""} { fail "TT: ULC_ACTIVITY is not set" }
    set file [open $activity]
    set densities [dict create]
    set skipped 0
    while {[gets $file line] >= 0} {
      if {![string match {set "::so::activity(*} $line]} {
        incr skipped
        continue
      }
      if {![regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> key density duty] ||
          ![string is double -strict $density] || ![string is double -strict $duty]} {
        fail "TT: unparsed activity line: $line"
      }
      dict set densities [subst -nocommands -novariables $key] [list $density $duty]
    }
    close $file
    if {![dict size $densities]} { fail "TT: no activity in $activity" }

    # Names in the activity file join the levels with a dot and carry no escapes. Clock ports
    # are left to their clock, whose activity follows from the period.
    set matched 0
    set missing 0
    set pin_count 0
    foreach pin [get_pins -hierarchical *] {
      incr pin_count
      set key [string map {\\ {} / .} [get_full_name $pin]]
      if {![dict exists $densities $key]} {
        incr missing
        continue
      }
      sta::set_power_pin_activity $pin {*}[dict get $densities $key]
      incr matched
    }
    foreach port [all_inputs] {
      set key [string map {\\ {}} [get_full_name $port]]
      if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
      incr pin_count
      if {![dict exists $densities $key]} {
        incr missing
        continue
      }
      sta::set_power_input_port_activity $port {*}[dict get $densities $key]
      incr matched
    }
    sta::redirect_string_begin
    report_activity_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    puts $annotation
    if {![regexp {\nunannotated\s+(\d+)} $annotation -> sta_missing]} { fail "TT: unparsed activity annotation report" }
    set share [expr {100.0 * $missing / $pin_count}]
    puts $rows [format "activity\t%s\t%d\t%d\t%d\t%d\t%d\t%d" $activity $pin_count $missing [dict size $densities] \
      [expr {[dict size $densities] - $matched}] $skipped $sta_missing]
    if {$share > $activity_limit} {
      fail [format "TT: %d of %d pins (%.1f%%) have no activity, more than %s%%" $missing $pin_count $share $activity_limit]
    }

    set network [clock_network $block]
    set groups [dict create]
    foreach group {clock hold rest sram} {
      dict set groups $group {0.0 0.0 0.0}
    }
    set cells 0
    foreach cell [get_cells -hierarchical *] {
      set inst [sta::sta_to_db_inst $cell]
      set name [$inst getName]
      if {[dict exists $network $name]} {
        set group clock
      } elseif {[is_hold_cell $name]} {
        set group hold
      } elseif {[[$inst getMaster] isBlock]} {
        set group sram
      } else {
        set group rest
      }
      lassign [sta::instance_power $cell $corner] internal switching leakage
      lassign [dict get $groups $group] sum_internal sum_switching sum_leakage
      dict set groups $group [list [expr {$sum_internal + $internal}] [expr {$sum_switching + $switching}] \
        [expr {$sum_leakage + $leakage}]]
      incr cells
    }
    if {$cells != [llength [$block getInsts]]} {
      fail "TT: $cells timing cells against [llength [$block getInsts]] instances"
    }
    dict for {group sums} $groups {
      puts $rows "power\t$group\t[join $sums \t]"
    }
    sta::redirect_string_begin
    report_power -digits 4
    set design [sta::redirect_string_end]
    puts $design
    if {![regexp {\nTotal\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $design -> internal switching leakage total]} {
      fail "TT: unparsed power report"
    }
    puts $rows "power\tdesign\t$internal\t$switching\t$leakage"
  }
  close $rows
  exit
}

# inputs
foreach name {PLATFORM_DIR ULC_MIN_LAYER ULC_MAX_LAYER} {
  if {![info exists ::env($name)]} { fail "$name is not set, as flow/flow.mk sets it" }
}
foreach file [concat $database $sdc $activity $stages] {
  if {![file exists $file]} { fail "no file $file" }
}
if {$activity eq ""} { fail "ULC_ACTIVITY is not set" }
foreach name $corners {
  set spef [setting ULC_SPEF_$name ""]
  if {$spef ne "" && ![file exists $spef]} { fail "no file $spef" }
  if {$spef eq "" && $estimate ni {placement global_route}} {
    fail "$name: neither ULC_SPEF_$name nor ULC_ESTIMATE (placement or global_route) is set"
  }
}

# timing sessions, one a corner
set report_dir [file dirname $report]
file mkdir $report_dir
set arrivals [dict create]
set parasitics [dict create]
foreach name $corners {
  set ::env(ULC_CLOCK_CORNER) $name
  set ::env(ULC_CLOCK_ROWS) $report_dir/clock_$name.rows
  set log $report_dir/clock_$name.log
  file delete $::env(ULC_CLOCK_ROWS)
  set start [clock seconds]
  if {[catch {exec timeout 3600 openroad -no_init -threads $threads -exit [info script] >& $log}]} {
    set lines [split [read [open $log]] \n]
    set reason [lsearch -inline -all $lines {clock_report:*}]
    if {![llength $reason]} { set reason [lrange $lines end-5 end] }
    puts [join $reason \n]
    fail "$name session failed, see $log"
  }
  puts "clock_report: $name session [expr {[clock seconds] - $start}] s"
  if {![file exists $::env(ULC_CLOCK_ROWS)]} { fail "$name session wrote no results, see $log" }
  set file [open $::env(ULC_CLOCK_ROWS)]
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      parasitics { dict set parasitics $name [lrange $fields 1 end] }
      activity {
        if {[llength $fields] != 8} { fail "$name: unparsed line: $line" }
        set activity_row [lrange $fields 1 end]
      }
      power {
        set values [lrange $fields 2 end]
        if {[llength $values] != 3 || [llength [lsearch -all -not -regexp $values {^[-+0-9.eE]+$}]]} {
          fail "$name: unparsed line: $line"
        }
        dict set power [lindex $fields 1] $values
      }
      flop - SRAM {
        if {[llength $fields] != 8 || ![string is double -strict [lindex $fields 6]]} {
          fail "$name: unparsed line: $line"
        }
        dict lappend arrivals $name $fields
      }
      default { fail "$name: unparsed line: $line" }
    }
  }
  close $file
  if {![dict exists $arrivals $name]} { fail "$name: no register clock arrivals" }
}
unset ::env(ULC_CLOCK_CORNER)
if {![info exists activity_row]} { fail "TT: no activity results" }
foreach group {clock hold rest sram design} {
  if {![info exists power] || ![dict exists $power $group]} { fail "TT: no power of group $group" }
}

read_db $database
set block [ord::get_db_block]
set core [$block getCoreArea]
set center_x [um [expr {([$core xMin] + [$core xMax]) / 2}]]
set center_y [um [expr {([$core yMin] + [$core yMax]) / 2}]]

set out {}
proc line {args} {
  lappend ::out [join $args ""]
}

# table with the columns padded to their widest field
proc table {header rows} {
  set widths [lmap field $header { string length $field }]
  foreach row $rows {
    set widths [lmap width $widths field $row { expr {max($width, [string length $field])} }]
  }
  set format [join [lmap width $widths { string cat %-$width s }] "  "]
  foreach row [linsert $rows 0 $header] {
    line [string trimright [format $format {*}$row]]
  }
  line
}

line "clock report of $database"
line
foreach name $corners {
  lassign [dict get $parasitics $name] source unannotated loaded
  line "parasitics $name: $source, $unannotated drivers without parasitics or with partial ones, $loaded of them with loads"
}
set falling 0
foreach name $corners {
  foreach entry [dict get $arrivals $name] {
    if {[lindex $entry 3] ne "rise"} { incr falling }
  }
}
set edges [expr {$falling ? "rise or fall by register" : "rise, no falling-edge register"}]
line "arrival: late arrival of the active edge ($edges) at each clock pin, from the clock port\
  with its driving cell, propagated clocks, SDC derates"
line

# arrival statistics
set rows {}
foreach clock_name {clk hclk} {
  foreach kind {flop SRAM} {
    foreach name $corners {
      set values {}
      foreach entry [dict get $arrivals $name] {
        if {[lindex $entry 0] eq $kind && [lindex $entry 1] eq $clock_name} { lappend values [lindex $entry 6] }
      }
      if {![llength $values]} continue
      set sorted [lsort -real $values]
      lappend rows [list $clock_name ${kind}s $name [llength $values] \
        {*}[lmap fraction {0 0.05 0.5 0.95 1} { format %.1f [percentile $sorted $fraction] }] [format %.1f [mean $values]]]
    }
  }
}
if {![llength $rows]} { fail "no clk or hclk register" }
line "register clock arrival (ps)"
table {clock group corner count min p5 median p95 max mean} $rows

# halves of the core
set rows {}
foreach kind {flop SRAM} {
  foreach name $corners {
    set sides [dict create west {} east {} south {} north {}]
    foreach entry [dict get $arrivals $name] {
      lassign $entry entry_kind clock_name unit edge x y arrival
      if {$entry_kind ne $kind || $clock_name ne "clk"} continue
      dict lappend sides [expr {$x < $center_x ? "west" : "east"}] $arrival
      dict lappend sides [expr {$y < $center_y ? "south" : "north"}] $arrival
    }
    set means [dict map {side values} $sides { expr {[llength $values] ? [format %.1f [mean $values]] : "-"} }]
    set east_west [expr {[string is double [dict get $means east]] && [string is double [dict get $means west]] ?
      [format %+.1f [expr {[dict get $means east] - [dict get $means west]}]] : "-"}]
    set north_south [expr {[string is double [dict get $means north]] && [string is double [dict get $means south]] ?
      [format %+.1f [expr {[dict get $means north] - [dict get $means south]}]] : "-"}]
    lappend rows [list ${kind}s $name [dict get $means west] [dict get $means east] $east_west \
      [dict get $means south] [dict get $means north] $north_south]
  }
}
line [format "clk arrival by half of the core, mean in ps, split at x = %.2f um and y = %.2f um" $center_x $center_y]
table {group corner west east east-west south north north-south} $rows

# units
set units [dict create]
foreach name $corners {
  foreach entry [dict get $arrivals $name] {
    lassign $entry kind clock_name unit edge x y arrival
    if {$clock_name ne "clk"} continue
    dict lappend units [list $unit $kind] [list $name $arrival]
  }
}
if {![dict size $units]} { fail "empty unit list" }
set rows {}
foreach key [lsort -dictionary [dict keys $units]] {
  lassign $key unit kind
  set row [list $unit ${kind}s]
  foreach name $corners {
    set values {}
    foreach entry [dict get $units $key] {
      if {[lindex $entry 0] eq $name} { lappend values [lindex $entry 1] }
    }
    if {$name eq "SS"} { lappend row [llength $values] }
    lappend row [format "%.1f (%.1f to %.1f)" [mean $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  lappend rows $row
}
line "clk arrival by unit, mean (min to max) in ps"
table [list unit group count {*}$corners] $rows

# hold cells by stage
# Cells are matched by name, and a stage counts as the one that added a cell when the stage
# before it did not hold that name.
proc hold_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    if {[is_hold_cell [$inst getName]]} { dict set cells [$inst getName] [area_um2 $inst] }
  }
  return $cells
}

set final_cells [hold_cells $block]
set rows {}
set previous [dict create]
foreach stage $stages {
  if {[file normalize $stage] eq [file normalize $database]} {
    set cells $final_cells
  } else {
    set stage_db [odb::dbDatabase_create]
    odb::read_db $stage_db $stage
    set cells [hold_cells [[$stage_db getChip] getBlock]]
    odb::dbDatabase_destroy $stage_db
  }
  set area [tcl::mathop::+ 0.0 {*}[dict values $cells]]
  set new 0
  set new_area 0.0
  set kept 0
  dict for {name cell_area} $cells {
    if {[dict exists $previous $name]} continue
    incr new
    set new_area [expr {$new_area + $cell_area}]
    if {[dict exists $final_cells $name]} { incr kept }
  }
  lappend rows [list [file rootname [file tail $stage]] [dict size $cells] [format %.2f $area] $new [format %.2f $new_area] $kept]
  set previous $cells
}
if {![llength $stages]} {
  lappend rows [list [file rootname [file tail $database]] [dict size $final_cells] \
    [format %.2f [tcl::mathop::+ 0.0 {*}[dict values $final_cells]]] - - -]
}
line "hold cells (holdN under any module, eco_hold_R_N), areas in um2"
table {stage present area new {new area} {new, in the final one}} $rows

# clock network cells
set network [clock_network $block]
set kinds [dict create]
foreach {name kind} $network {
  lassign [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : {0 0.0}}] count area
  dict set kinds $kind [list [incr count] [expr {$area + [area_um2 [$block findInst $name]]}]]
}
set rows {}
set total_count 0
set total_area 0.0
foreach kind [lsort [dict keys $kinds]] {
  lassign [dict get $kinds $kind] count area
  lappend rows [list $kind $count [format %.2f $area]]
  incr total_count $count
  set total_area [expr {$total_area + $area}]
}
lappend rows [list total $total_count [format %.2f $total_area]]
line "clock network cells, areas in um2"
table {kind count area} $rows

# power
lassign $activity_row activity_file pin_count missing entries unmatched skipped sta_missing
line "power at TT on the activity of $activity_file"
line [format "%d of %d pins and input ports left without activity (%.2f%%), %d pins unannotated by the timer's count" \
  $missing $pin_count [expr {100.0 * $missing / $pin_count}] $sta_missing]
line "$entries activity entries read, $unmatched of them on no pin or input port, $skipped other lines skipped"
set logic 0.0
foreach group {clock hold rest} {
  set logic [expr {$logic + [tcl::mathop::+ {*}[dict get $power $group]]}]
}
set rows {}
set sums {0.0 0.0 0.0}
foreach group {clock hold rest sram} label {"clock network" "hold cells" "rest of the logic" SRAMs} {
  set values [dict get $power $group]
  set total [tcl::mathop::+ {*}$values]
  set sums [lmap sum $sums value $values { expr {$sum + $value} }]
  set share [expr {$group eq "sram" ? "-" : [format %.1f%% [expr {100.0 * $total / $logic}]]}]
  lappend rows [list $label {*}[lmap value $values { format %.3f [expr {1e3 * $value}] }] [format %.3f [expr {1e3 * $total}]] $share]
  if {$group eq "rest"} {
    lappend rows [list "logic (total less SRAMs)" - - - [format %.3f [expr {1e3 * $logic}]] 100.0%]
  }
}
lappend rows [list total {*}[lmap value $sums { format %.3f [expr {1e3 * $value}] }] \
  [format %.3f [expr {1e3 * [tcl::mathop::+ {*}$sums]}]] -]
set design [dict get $power design]
set design_total [tcl::mathop::+ {*}$design]
lappend rows [list "design, power report" {*}[lmap value $design { format %.3f [expr {1e3 * $value}] }] \
  [format %.3f [expr {1e3 * $design_total}]] -]
table {group internal switching leakage "total (mW)" "share of logic"} $rows
if {abs([tcl::mathop::+ {*}$sums] - $design_total) > 1e-3 * $design_total} {
  fail "the instance sum differs from the power report by more than 0.1%"
}

set file [open $report w]
puts $file [join $::out \n]
close $file
puts [join $::out \n]
