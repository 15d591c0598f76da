set design ulc_slice

foreach name {PLATFORM_DIR ULC_ABSTRACT_STEP ULC_CORNER ULC_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "check_abstract: $name is not set"
  }
}
set step $::env(ULC_ABSTRACT_STEP)
set corner $::env(ULC_CORNER)
set table $::env(ULC_TABLE)
if {$step ni {flat model}} {
  error "check_abstract: ULC_ABSTRACT_STEP is '$step', not flat or model"
}
if {$corner ni {slow fast}} {
  error "check_abstract: ULC_CORNER is '$corner', not slow or fast"
}
proc needed {name} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    error "check_abstract: no file in $name"
  }
  return $::env($name)
}
if {[info exists ::env(NUM_CORES)]} {
  set_thread_count $::env(NUM_CORES)
}

# largest difference in ps between an arc and the flat block
set tolerance 5.0

# libraries of one corner
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
source $platform_dir/liberty_suppressions.tcl
define_corners $corner
set code [dict get {slow SS fast FF} $corner]
if {$step eq "flat"} {
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${code}_nldm_*.lib*]
    }
  }
  foreach ram {fakeram_256x64 fakeram_256x128} {
    read_liberty -corner $corner $lib_dir/$ram.lib
  }
  read_db [needed ULC_DATABASE]
  read_spef -corner $corner [needed ULC_SPEF]
  set block [ord::get_db_block]
  set ports [lmap bterm [$block getBTerms] { $bterm getName }]
} else {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  read_lef [needed ULC_LEF]
  # The late view serves the max analysis and the early view the min analysis. Read without
  # -max and -min, the second view would serve both.
  read_liberty -corner $corner -max [needed ULC_LIBERTY]
  read_liberty -corner $corner -min [needed ULC_LIBERTY_EARLY]
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    error "check_abstract: $::env(ULC_LEF) has no macro $design"
  }
  set ports [lmap mterm [$master getMTerms] { $mterm getName }]

  # The wrapper ties every pin of the model to a top port of the same name.
  set buses {}
  foreach name $ports {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      dict lappend buses $base $bit
    } elseif {$name ni {VDD VSS}} {
      dict set buses $name {}
    }
  }
  set declarations {}
  set connections {}
  dict for {base bits} $buses {
    set direction [string tolower [[$master findMTerm [expr {[llength $bits] ? "$base\[[lindex $bits 0]\]" : $base}]] getIoType]]
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    lappend declarations "  $direction $range$base"
    lappend connections "    .$base\($base\)"
  }
  set wrapper [file rootname $table].v
  set file [open $wrapper w]
  puts $file "module ${design}_wrapper (\n[join $declarations ",\n"]\n);\n  $design u_block (\n[join $connections ",\n"]\n  );\nendmodule"
  close $file
  read_verilog $wrapper
  link_design ${design}_wrapper
}
set ports [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $ports VDD] VSS]

# constraints
# Both sides are timed bare, because write_timing_model leaves out the uncertainty and the
# derates, which the chip level adds again. hclk ports are the fabric's and chain 7's.
set clk_period 889
set hclk_period 2000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous -group clk -group hclk
set constant {scan_en test_mode}
set_case_analysis 0 [get_ports $constant]
set_load 10 [all_outputs]

set clock_of {}
foreach name $ports {
  if {$name in {clk hclk}} continue
  dict set clock_of $name [expr {[regexp {^(h|irq$|scan_(in|out)\[7\])} $name] ? "hclk" : "clk"}]
}
dict for {name clock} $clock_of {
  set port [get_ports $name]
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock $clock $port
  } else {
    set_output_delay 0 -clock $clock $port
  }
}

# The resets are released through synchronizers, and the functional constraints time no
# removal from them, so their views carry no hold arc.
set_false_path -hold -from [get_ports {rst_n hresetn}]

# arcs
# An input gives its setup and hold against the clock port, an output its late and early
# clock-to-output time, rise and fall each. A port without a path gives "-". A constant or
# unconnected port of the flat block reads a slack of 0, so it is given "-" directly.
proc value {port property} {
  set slack [get_property $port $property]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    return -
  }
  return $slack
}

set rows {}
dict for {name clock} $clock_of {
  set port [get_ports $name]
  set period [set ${clock}_period]
  set connected [expr {$name ni $constant}]
  if {$connected && $step eq "flat"} {
    set net [[$block findBTerm $name] getNet]
    set connected [expr {$net ne "NULL" && [$net getITermCount] > 0}]
  }
  set arcs {}
  foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
    set slack [expr {$connected ? [value $port $property] : "-"}]
    if {$slack eq "-"} {
      lappend arcs -
    } elseif {[string match slack_max* $property]} {
      lappend arcs [format %.3f [expr {$period - $slack}]]
    } elseif {[get_property $port direction] eq "input"} {
      lappend arcs [format %.3f [expr {-$slack}]]
    } else {
      lappend arcs [format %.3f $slack]
    }
  }
  lappend rows [list $name [get_property $port direction] $clock {*}$arcs]
}

# clock latency
# The flat block gives the network latency of its registers, the model the clock tree path
# of its clock pins.
proc latency {clock} {
  sta::redirect_string_begin
  if {$::step eq "flat"} {
    report_clock_latency -clock $clock -digits 3
  } else {
    report_clock_latency -clock $clock -include_internal_latency -digits 3
  }
  set text [sta::redirect_string_end]
  set found {}
  set edge ""
  foreach line [split $text \n] {
    if {[regexp {^(rise|fall) -> } $line -> edge]} continue
    if {$edge ne "" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> early late]} {
      lappend found $early $late
      set edge ""
    }
  }
  if {[llength $found] != 4} {
    error "check_abstract: could not read the latency of $clock from\n$text"
  }
  return $found
}
foreach clock {clk hclk} {
  lappend rows [list $clock latency $clock {*}[latency $clock]]
}

set file [open $table w]
if {$step eq "flat"} {
  puts $file "# [file tail $::env(ULC_DATABASE)] on [file tail $::env(ULC_SPEF)]"
}
foreach row $rows {
  puts $file [join $row " "]
}
close $file
if {$step eq "flat"} {
  puts "check_abstract: wrote [llength $rows] rows of the flat block at $corner to $table"
  exit
}

# comparison
set flat {}
set file [open [needed ULC_FLAT]]
set flat_source "the flat block"
while {[gets $file line] >= 0} {
  if {[regexp {^# (.*)$} $line -> flat_source]} continue
  if {[llength $line] != 7} {
    error "check_abstract: unreadable line in $::env(ULC_FLAT): $line"
  }
  dict set flat [lindex $line 0] [lrange $line 1 end]
}
close $file

set results {}
set misses {}
proc note {group kind difference miss} {
  global results
  set key [list $group $kind]
  set count 0
  set worst 0.0
  set missed 0
  if {[dict exists $results $key]} {
    lassign [dict get $results $key] count worst missed
  }
  dict set results $key [list [incr count] [expr {max($worst, $difference)}] [expr {$missed + $miss}]]
}

foreach row $rows {
  set name [lindex $row 0]
  set group [regsub {\[\d+\]$} $name {}]
  if {![dict exists $flat $name]} {
    note $group port 0 1
    lappend misses "$name is in the model, not in the flat block"
    continue
  }
  set reference [dict get $flat $name]
  dict unset flat $name
  lassign $row - direction clock
  if {[lrange $reference 0 1] ne [list $direction $clock]} {
    note $group port 0 1
    lappend misses "$name is $direction on $clock, in the flat block [lrange $reference 0 1]"
    continue
  }
  if {$direction eq "latency"} {
    set kinds {"latency early" "latency late" "latency early" "latency late"}
    set edges {rise rise fall fall}
  } else {
    set kinds [dict get {input {setup setup hold hold} output {late late early early}} $direction]
    set edges {rise fall rise fall}
  }
  foreach model [lrange $row 3 end] block [lrange $reference 2 end] kind $kinds edge $edges {
    if {$model eq "-" && $block eq "-"} {
      note $group "no arc" 0 0
      continue
    }
    if {$model eq "-" || $block eq "-"} {
      note $group $kind 0 1
      lappend misses "$name $kind $edge: model $model, flat block $block"
      continue
    }
    set difference [expr {abs($model - $block)}]
    set miss [expr {$difference > $tolerance}]
    note $group $kind $difference $miss
    if {$miss} {
      lappend misses [format "%s %s %s: model %.3f, flat block %.3f ps" $name $kind $edge $model $block]
    }
  }
}
dict for {name reference} $flat {
  note [regsub {\[\d+\]$} $name {}] port 0 1
  lappend misses "$name is in the flat block, not in the model"
}

# report
puts "\n[file tail $::env(ULC_LIBERTY)] and [file tail $::env(ULC_LIBERTY_EARLY)] against $flat_source, $corner, within $tolerance ps\n"
puts [format "%-18s %-13s %6s %12s  %s" port arcs count "worst ps" result]
foreach key [lsort -dictionary [dict keys $results]] {
  lassign $key group kind
  lassign [dict get $results $key] count worst missed
  puts [format "%-18s %-13s %6d %12.3f  %s" $group $kind $count $worst [expr {$missed ? "MISS ($missed)" : "pass"}]]
}
foreach line [lrange $misses 0 19] {
  puts "  $line"
}
if {[llength $misses] > 20} {
  puts "  and [expr {[llength $misses] - 20}] more"
}
puts "\ncheck_abstract: $corner, [llength $misses] arcs missed"
if {[llength $misses]} {
  exit 1
}
