# clock arrival at every clock pin of one corner, for scripts/clock_levels.py
# run as openroad -no_init -threads 4 -exit scripts/clock_levels.tcl, with the flow's environment
# and ULC_DATABASE, ULC_CORNER (slow, typical or fast), ULC_SPEF (or none for the placement
# estimate) and ULC_TABLE
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/units.tcl
foreach name {ULC_DATABASE ULC_CORNER ULC_TABLE PLATFORM_DIR ULC_MIN_LAYER ULC_MAX_LAYER} {
  if {![info exists ::env($name)]} { error "clock_levels: $name is not set" }
}
set corner $::env(ULC_CORNER)
if {![dict exists {slow SS typical TT fast FF} $corner]} { error "clock_levels: no corner $corner" }

# one corner alone, so that arrivals are that corner's
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set_thread_count $::env(NUM_CORES)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners $corner
set code [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${code}_nldm_*.lib*]
  }
}
foreach ram {fakeram_256x64 fakeram_256x128} {
  read_liberty -corner $corner $lib_dir/$ram.lib
}

read_db $::env(ULC_DATABASE)
source $root/flow/settings.tcl
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
if {[info exists ::env(ULC_SPEF)] && $::env(ULC_SPEF) ne ""} {
  read_spef -corner $corner $::env(ULC_SPEF)
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# register, gate and SRAM clock pins, and the inputs of buffers on clock nets
set pins [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]]
foreach cell [get_cells -hierarchical *] {
  if {![string match BUF* [get_property $cell ref_name]]} continue
  set input [get_pins -of_objects $cell -filter "direction==input"]
  set net [get_nets -quiet -of_objects $input]
  if {$net eq ""} continue
  set db_net [$block findNet [get_full_name $net]]
  if {$db_net ne "NULL" && [$db_net getSigType] eq "CLOCK"} { lappend pins $input }
}

# pin, cell, late arrival, driver pin, x, y
set table [open $::env(ULC_TABLE) w]
set missing 0
foreach pin $pins {
  set cell [get_cells -of_objects $pin]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival < -1e20} { incr missing; continue }
  set driver -
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne ""} {
    set output [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$output ne ""} { set driver [get_full_name [lindex $output 0]] }
  }
  lassign [[sta::sta_to_db_inst $cell] getLocation] x y
  puts $table [join [list [get_full_name $pin] [get_property $cell ref_name] $arrival $driver [um $x] [um $y]] \t]
}
close $table
puts "clock_levels: [llength $pins] clock pins, $missing without arrival"
